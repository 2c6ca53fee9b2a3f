// The floor pass of one channel reads each spectrum word for all F frames in F
// consecutive cycles, and four rank lanes find the k-th smallest power of each
// of the word's four positions. Each rank result then updates its floor in the
// 256x32 floor memory by a read, a rounded smoothing step or a jump to the
// rank, and a write, which takes 9 cycles per word against the F cycles that
// the next word needs. The same memory serves the excision unit's floor reads
// between floor passes.

module ims_floor #(
  parameter int FRAME_LEN = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         floor_start,
  input  logic [1:0]   floor_chan,
  input  logic         floor_phase,
  input  logic [4:0]   floor_rank,
  input  logic [2:0]   floor_smooth,
  input  logic [15:0]  floor_thresh,
  input  logic         floor_init,
  output logic         floor_done,

  output logic         rdA_en,
  output logic         rdA_phase,
  output logic [1:0]   rdA_chan,
  output logic [7:0]   rdA_addr,
  input  logic [127:0] rdA_data,

  input  logic         fl_rd_en,
  input  logic [7:0]   fl_rd_addr,
  output logic [31:0]  fl_rd_data
);

  localparam int LOGN = $clog2(FRAME_LEN);
  localparam int FRAMES = 1024 / FRAME_LEN;
  localparam int LOGF = $clog2(FRAMES);
  localparam int WORDS = FRAME_LEN / 4;
  localparam int LOGW = LOGN - 2;

  // pass settings
  logic [1:0]      chan;
  logic [LOGF-1:0] rank;
  logic [2:0]      smooth;
  logic [15:0]     thresh;
  logic            init;

  assign rank = (floor_rank > 5'(FRAMES - 1)) ? LOGF'(FRAMES - 1) : floor_rank[LOGF-1:0];

  always_ff @(posedge clk) begin
    if (floor_start) begin
      chan <= floor_chan;
      smooth <= floor_smooth;
      thresh <= floor_thresh;
      init <= floor_init;
    end
  end

  // spectrum reads, frames inner
  logic            reading;
  logic [7:0]      read_count;
  logic [LOGF-1:0] read_frame;
  logic [LOGW-1:0] read_word;

  assign read_frame = read_count[LOGF-1:0];
  assign read_word = read_count[7:LOGF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      rdA_en <= 1'b0;
    end else begin
      if (floor_start) begin
        reading <= 1'b1;
      end else if (read_count == 8'd255) begin
        reading <= 1'b0;
      end
      rdA_en <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (floor_start) begin
      read_count <= '0;
      rdA_phase <= floor_phase;
      rdA_chan <= floor_chan;
    end else if (reading) begin
      read_count <= read_count + 8'd1;
    end
    rdA_addr <= {read_frame, read_word};
  end

  // Group marks follow each read from its request through the data return,
  // the capture register and the two power stages to the rank lanes.
  localparam int MARKS = 6;

  logic [MARKS:1]  mark_valid;
  logic [MARKS:1]  mark_first;
  logic [MARKS:1]  mark_last;
  logic [LOGW-1:0] mark_word [1:MARKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= {mark_valid[MARKS-1:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    mark_first <= {mark_first[MARKS-1:1], read_frame == '0};
    mark_last <= {mark_last[MARKS-1:1], read_frame == LOGF'(FRAMES - 1)};
    for (int i = MARKS; i > 1; i--) begin
      mark_word[i] <= mark_word[i-1];
    end
    mark_word[1] <= read_word;
  end

  // Capture and power run every cycle, and the marks tell which results
  // belong to a read.
  logic [127:0] spectrum_word;
  logic [23:0]  lane_power [4];

  always_ff @(posedge clk) begin
    spectrum_word <= rdA_data;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ims_power #(
      .WIDTH (24)
    ) u_power (
      .clk    (clk),
      .enable (1'b1),
      .sample (spectrum_word[32*lane +: 32]),
      .power  (lane_power[lane])
    );
  end

  // rank lanes
  // Each lane takes the pass's rank and the last stage of the group marks
  // from registers of its own, loaded in the same cycles as a shared register
  // would be (rank_copy with the other pass settings at floor_start,
  // first_copy always equal to mark_first[MARKS], and so on). No logic is
  // then shared between the lanes, and each copy is placed with its lane.
  // Synthesis keeps registers whose names end in _copy apart (flow/synth.tcl).
  logic        rank_valid [4];
  logic [23:0] rank_value [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_rank
    logic [LOGF-1:0] rank_copy;
    logic            valid_copy;
    logic            first_copy;
    logic            last_copy;

    always_ff @(posedge clk) begin
      if (floor_start) begin
        rank_copy <= rank;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= mark_valid[MARKS-1];
      end
    end

    always_ff @(posedge clk) begin
      first_copy <= mark_first[MARKS-1];
      last_copy <= mark_last[MARKS-1];
    end

    ims_rank #(
      .DEPTH (FRAMES),
      .WIDTH (24)
    ) u_rank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .in_valid  (valid_copy),
      .in_first  (first_copy),
      .in_last   (last_copy),
      .in_data   (lane_power[lane]),
      .rank      (rank_copy),
      .out_valid (rank_valid[lane]),
      .out_data  (rank_value[lane])
    );
  end

  // The rank result appears two cycles after the group's last value, when the
  // marks already carry the next group, so we keep the word index here.
  logic [LOGW-1:0] group_word;
  logic            group_final;

  always_ff @(posedge clk) begin
    if (mark_valid[MARKS] && mark_last[MARKS]) begin
      group_word <= mark_word[MARKS];
      group_final <= mark_word[MARKS] == LOGW'(WORDS - 1);
    end
  end

  // floor update sequence, one lane per cycle
  logic            update_reading;
  logic [1:0]      update_lane;
  logic [5:0]      update_position;
  logic            fetch_valid;
  logic [1:0]      fetch_lane;
  logic [5:0]      fetch_position;
  logic            fetch_final;

  assign update_position = 6'({group_word, update_lane});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_reading <= 1'b0;
      update_lane <= '0;
    end else begin
      if (rank_valid[0]) begin
        update_reading <= 1'b1;
        update_lane <= '0;
      end else if (update_reading) begin
        update_reading <= update_lane != 2'd3;
        update_lane <= update_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= update_reading;
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane <= update_lane;
    fetch_position <= update_position;
    fetch_final <= group_final && update_lane == 2'd3;
  end

  // old floor and target
  logic [31:0] memory_data;
  logic        old_valid;
  logic [31:0] old_floor;
  logic [31:0] target;
  logic [5:0]  old_position;
  logic        old_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
    end else begin
      old_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    old_floor <= memory_data;
    target <= {rank_value[fetch_lane], 8'd0};
    old_position <= fetch_position;
    old_final <= fetch_final;
  end

  // rounded step, and the threshold product in carry-save form
  logic signed [33:0] rounding;
  logic               step_valid;
  logic signed [33:0] step;
  logic        [31:0] step_floor;
  logic        [31:0] step_target;
  logic        [5:0]  step_position;
  logic               step_final;
  logic        [47:0] threshold_rows [16];
  logic        [47:0] threshold_sum;
  logic        [47:0] threshold_carry;
  logic        [47:0] product_sum;
  logic        [47:0] product_carry;

  assign rounding = (smooth == 3'd0) ? 34'sd0 : 34'sd1 <<< (smooth - 3'd1);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      threshold_rows[i] = 48'(old_floor & {32{thresh[i]}}) << i;
    end
  end

  ims_carry_save #(
    .ROWS  (16),
    .WIDTH (48)
  ) u_threshold (
    .rows  (threshold_rows),
    .sum   (threshold_sum),
    .carry (threshold_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= old_valid;
    end
  end

  always_ff @(posedge clk) begin
    step <= $signed({2'b00, target}) - $signed({2'b00, old_floor}) + rounding;
    step_floor <= old_floor;
    step_target <= target;
    step_position <= old_position;
    step_final <= old_final;
    product_sum <= threshold_sum;
    product_carry <= threshold_carry;
  end

  // smoothed floor and jump decision
  // The rank jumps in when the old floor would excise it, which is the
  // excision compare Rf * 256 > THRESH * floor with the rank as the power.
  logic signed [33:0] new_floor;
  logic        [47:0] product;
  logic               bound_valid;
  logic        [31:0] bound_smoothed;
  logic        [31:0] bound_target;
  logic               bound_jump;
  logic        [5:0]  bound_position;
  logic               bound_final;

  assign new_floor = $signed({2'b00, step_floor}) + (step >>> smooth);
  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    bound_smoothed <= new_floor[31:0];
    bound_target <= step_target;
    bound_jump <= {8'd0, step_target, 8'd0} > product;
    bound_position <= step_position;
    bound_final <= step_final;
  end

  // new floor
  logic               write_valid;
  logic        [31:0] write_floor;
  logic        [5:0]  write_position;
  logic               write_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      floor_done <= 1'b0;
    end else begin
      write_valid <= bound_valid;
      floor_done <= write_valid && write_final;
    end
  end

  always_ff @(posedge clk) begin
    write_floor <= (init || bound_jump) ? bound_target : bound_smoothed;
    write_position <= bound_position;
    write_final <= bound_final;
  end

  // Floor memory. Floor passes and excision reads never overlap in time, so
  // the floor pass simply takes precedence in the address select.
  logic       memory_enable;
  logic [7:0] memory_address;
  logic       capture;

  assign memory_enable = update_reading || write_valid || fl_rd_en;

  always_comb begin
    if (write_valid) begin
      memory_address = {chan, write_position};
    end else if (update_reading) begin
      memory_address = {chan, update_position};
    end else begin
      memory_address = fl_rd_addr;
    end
  end

  ims_sram_256x32 u_floor_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_valid),
    .address    (memory_address),
    .write_data (write_floor),
    .read_data  (memory_data)
  );

  // The macro output is only valid in the cycle after a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= fl_rd_en && !update_reading && !write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      fl_rd_data <= memory_data;
    end
  end

endmodule
