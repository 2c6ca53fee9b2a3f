// The excision unit reads a channel's spectrum (port B) and floors frame by
// frame in position order, and zeroes or scales each bin that stands above
// THRESH times its floor before it goes to the inverse FFT. Reads run ahead
// into a four-entry queue that covers the whole round trip, so no read request
// depends on adv, a stall loses no read already issued, and every advancing
// cycle inside a frame gets a position. The pipeline after the queue runs on a
// clock gated by adv.

module ims_excise #(
  parameter int FRAME_LEN = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         inv_start,
  input  logic [1:0]   inv_chan,
  input  logic         inv_phase,
  input  logic [1:0]   inv_mode,
  input  logic [15:0]  inv_thresh,
  output logic         inv_reads_done,

  output logic         rdB_en,
  output logic         rdB_phase,
  output logic [1:0]   rdB_chan,
  output logic [7:0]   rdB_addr,
  input  logic [127:0] rdB_data,

  output logic         fl_rd_en,
  output logic [7:0]   fl_rd_addr,
  input  logic [31:0]  fl_rd_data,

  input  logic         adv,
  output logic         fi_valid,
  output logic         fi_first,
  output logic [31:0]  fi_data,
  output logic [3:0]   fi_tag,
  output logic         exc_count_add
);

  localparam int LOGN = $clog2(FRAME_LEN);
  localparam int FRAMES = 1024 / FRAME_LEN;
  localparam int LOGF = $clog2(FRAMES);

  typedef struct packed {
    logic       frame_start;
    logic       first_frame;
    logic       last_frame;
    logic       pass_start;
    logic [1:0] chan;
  } item_tag_t;

  // pass settings on the read side
  logic [1:0]  chan;
  logic [1:0]  mode_next;
  logic [15:0] thresh_next;

  always_ff @(posedge clk) begin
    if (inv_start) begin
      chan <= inv_chan;
      mode_next <= inv_mode;
      thresh_next <= inv_thresh;
      rdB_phase <= inv_phase;
      rdB_chan <= inv_chan;
    end
  end

  // read requests
  logic            issuing;
  logic [LOGN-1:0] position;
  logic [LOGF-1:0] frame;
  logic            pass_end;
  logic            request;
  logic [2:0]      pending;
  logic [2:0]      outstanding;
  logic            request_next;
  logic            pop;

  assign pass_end = frame == LOGF'(FRAMES - 1) && position == LOGN'(FRAME_LEN - 1);
  assign outstanding = pending + 3'(request) - 3'(pop);
  assign request_next = issuing && outstanding < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      request <= 1'b0;
      pending <= '0;
      rdB_en <= 1'b0;
      fl_rd_en <= 1'b0;
    end else begin
      if (inv_start) begin
        issuing <= 1'b1;
      end else if (request_next && pass_end) begin
        issuing <= 1'b0;
      end
      request <= request_next;
      pending <= outstanding;
      rdB_en <= request_next && position[1:0] == 2'd0;
      fl_rd_en <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_start) begin
      position <= '0;
      frame <= '0;
    end else if (request_next) begin
      position <= position + LOGN'(1);
      if (position == LOGN'(FRAME_LEN - 1)) begin
        frame <= frame + LOGF'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    rdB_addr <= {frame, position[LOGN-1:2]};
    fl_rd_addr <= {chan, 6'(position)};
  end

  // marks of each request until its data return
  item_tag_t  request_tag;
  logic [1:0] request_slot;
  logic       request_end;
  logic       return_valid;
  item_tag_t  return_tag;
  logic [1:0] return_slot;
  logic       return_end;
  logic       push;

  always_ff @(posedge clk) begin
    request_tag.frame_start <= position == '0;
    request_tag.first_frame <= frame == '0;
    request_tag.last_frame <= frame == LOGF'(FRAMES - 1);
    request_tag.pass_start <= position == '0 && frame == '0;
    request_tag.chan <= chan;
    request_slot <= position[1:0];
    request_end <= pass_end;
    return_tag <= request_tag;
    return_slot <= request_slot;
    return_end <= request_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      push <= 1'b0;
      inv_reads_done <= 1'b0;
    end else begin
      return_valid <= request;
      push <= return_valid;
      inv_reads_done <= return_valid && return_end;
    end
  end

  // Return queue. An entry is written two cycles after its request, when
  // port B and the floor port show its data.
  item_tag_t   pushed_tag;
  logic [1:0]  pushed_slot;
  logic [31:0] queue_sample [4];
  logic [31:0] queue_floor [4];
  item_tag_t   queue_tag [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  stored;

  always_ff @(posedge clk) begin
    pushed_tag <= return_tag;
    pushed_slot <= return_slot;
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clock;

    ims_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(entry)),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    logic [31:0] sample;
    logic [31:0] floor;
    item_tag_t   tag;

    always_ff @(posedge entry_clock) begin
      sample <= rdB_data[32*pushed_slot +: 32];
      floor <= fl_rd_data;
      tag <= pushed_tag;
    end

    assign queue_sample[entry] = sample;
    assign queue_floor[entry] = floor;
    assign queue_tag[entry] = tag;
  end

  assign pop = adv && stored != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + 3'(push) - 3'(pop);
    end
  end

  // Pipeline settings change with the first position of a pass, because the
  // stages may still hold the end of the previous pass.
  item_tag_t   head_tag;
  logic [1:0]  mode;
  logic [15:0] thresh;

  assign head_tag = queue_tag[read_pointer];

  always_ff @(posedge clk) begin
    if (pop && head_tag.pass_start) begin
      mode <= mode_next;
      thresh <= thresh_next;
    end
  end

  logic stage_clock;

  ims_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (adv),
    .test_en (test_en),
    .gclk    (stage_clock)
  );

  // stage 1: queue head
  logic        valid_1;
  logic [31:0] sample_1;
  logic [31:0] floor_1;
  item_tag_t   tag_1;
  logic [1:0]  mode_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else if (adv) begin
      valid_1 <= pop;
    end
  end

  always_ff @(posedge stage_clock) begin
    sample_1 <= queue_sample[read_pointer];
    floor_1 <= queue_floor[read_pointer];
    tag_1 <= head_tag;
    mode_1 <= head_tag.pass_start ? mode_next : mode;
  end

  // Stage 2: squares and the threshold product in carry-save form. Bit 31
  // of the floor blocks excision, so the product takes the low 31 bits.
  logic [46:0] threshold_rows [16];
  logic [46:0] threshold_sum;
  logic [46:0] threshold_carry;
  logic        valid_2;
  logic [31:0] sample_2;
  logic [31:0] floor_2;
  item_tag_t   tag_2;
  logic [1:0]  mode_2;
  logic [46:0] product_sum;
  logic [46:0] product_carry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      threshold_rows[i] = 47'(floor_1[30:0] & {31{thresh[i]}}) << i;
    end
  end

  ims_carry_save #(
    .ROWS  (16),
    .WIDTH (47)
  ) u_threshold (
    .rows  (threshold_rows),
    .sum   (threshold_sum),
    .carry (threshold_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (adv) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge stage_clock) begin
    sample_2 <= sample_1;
    floor_2 <= floor_1;
    tag_2 <= tag_1;
    mode_2 <= mode_1;
    product_sum <= threshold_sum;
    product_carry <= threshold_carry;
  end

  // stage 3: power and threshold bound
  logic [31:0] power_3;
  logic        valid_3;
  logic [31:0] sample_3;
  logic [31:0] floor_3;
  item_tag_t   tag_3;
  logic [1:0]  mode_3;
  logic [46:0] product;
  logic [30:0] bound_3;

  ims_power #(
    .WIDTH (32)
  ) u_power (
    .clk    (stage_clock),
    .enable (1'b1),
    .sample (sample_1),
    .power  (power_3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (adv) begin
      valid_3 <= valid_2;
    end
  end

  // P * 65536 > T * floor holds exactly when P > (T * floor) >> 16.
  assign product = product_sum + product_carry;

  always_ff @(posedge stage_clock) begin
    sample_3 <= sample_2;
    floor_3 <= floor_2;
    tag_3 <= tag_2;
    mode_3 <= mode_2;
    bound_3 <= product[46:16];
  end

  // stage 4: excision decision and clip compares
  logic [14:1] fit;
  logic        valid_4;
  logic [31:0] sample_4;
  item_tag_t   tag_4;
  logic        excise_4;
  logic        clip_4;
  logic [14:1] fit_4;

  always_comb begin
    for (int s = 1; s < 15; s++) begin
      fit[s] = {24'd0, power_3, 8'd0} <= ({32'd0, floor_3} << (2 * s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else if (adv) begin
      valid_4 <= valid_3;
    end
  end

  // Frame 0 is half zeros and passes unchanged.
  always_ff @(posedge stage_clock) begin
    sample_4 <= sample_3;
    tag_4 <= tag_3;
    excise_4 <= (mode_3 == 2'd1 || mode_3 == 2'd2) && !tag_3.first_frame && !floor_3[31] && power_3 > 32'(bound_3);
    clip_4 <= mode_3 == 2'd2;
    fit_4 <= fit;
  end

  // stage 5: clip shift
  // The compares rise with s, so the smallest fitting s is where they first
  // turn on, and 15 when none does.
  logic [15:1]        select;
  logic signed [15:0] inphase_4;
  logic signed [15:0] quadrature_4;
  logic signed [15:0] inphase_options [1:15];
  logic signed [15:0] quadrature_options [1:15];
  logic signed [15:0] inphase_shifted;
  logic signed [15:0] quadrature_shifted;
  logic               valid_5;
  item_tag_t          tag_5;
  logic               excise_5;
  logic               round_5;
  logic [31:0]        value_5;

  assign inphase_4 = sample_4[31:16];
  assign quadrature_4 = sample_4[15:0];
  assign select = {~fit_4[14], fit_4 & ~{fit_4[13:1], 1'b0}};

  always_comb begin
    for (int s = 1; s < 16; s++) begin
      inphase_options[s] = inphase_4 >>> (s - 1);
      quadrature_options[s] = quadrature_4 >>> (s - 1);
    end
  end

  always_comb begin
    inphase_shifted = '0;
    quadrature_shifted = '0;
    for (int s = 1; s < 16; s++) begin
      inphase_shifted |= {16{select[s]}} & inphase_options[s];
      quadrature_shifted |= {16{select[s]}} & quadrature_options[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      excise_5 <= 1'b0;
    end else if (adv) begin
      valid_5 <= valid_4;
      excise_5 <= valid_4 && excise_4;
    end
  end

  always_ff @(posedge stage_clock) begin
    tag_5 <= tag_4;
    round_5 <= excise_4 && clip_4;
    if (!excise_4) begin
      value_5 <= sample_4;
    end else if (clip_4) begin
      value_5 <= {inphase_shifted, quadrature_shifted};
    end else begin
      value_5 <= '0;
    end
  end

  // stage 6: rounding and output
  logic signed [16:0] inphase_rounded;
  logic signed [16:0] quadrature_rounded;

  assign inphase_rounded = (17'($signed(value_5[31:16])) + 17'sd1) >>> 1;
  assign quadrature_rounded = (17'($signed(value_5[15:0])) + 17'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fi_valid <= 1'b0;
      exc_count_add <= 1'b0;
    end else begin
      if (adv) begin
        fi_valid <= valid_5;
      end
      exc_count_add <= adv && excise_5;
    end
  end

  always_ff @(posedge stage_clock) begin
    fi_first <= tag_5.frame_start;
    fi_tag <= {tag_5.chan, tag_5.first_frame, tag_5.last_frame};
    fi_data <= round_5 ? {inphase_rounded[15:0], quadrature_rounded[15:0]} : value_5;
  end

endmodule
