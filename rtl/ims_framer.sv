// The framer keeps a ring of 128 samples per channel in two register files
// (channels 0 and 1 in u_stage_0, channels 2 and 3 in u_stage_1, two samples
// to a word) and sends each Hann-windowed frame to the forward FFT, one sample
// a cycle. A frame leaves as soon as its last sample is written, in the order
// frame 0 channels 0 to 3, frame 1 channels 0 to 3, and so on, so the read
// pointer may still be in the last chirp while the next one is written. The
// ring reports room only while the frames that need a word's slot are gone.

module ims_framer #(
  parameter  int FRAME_LEN = 64,
  localparam int LOGN      = $clog2(FRAME_LEN),
  localparam int FRAMES    = 1024 / FRAME_LEN,
  localparam int LOGF      = $clog2(FRAMES),
  localparam int TAGW      = 3 + LOGF
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            word_valid,
  input  logic [10:0]     word_index,
  input  logic [31:0]     word_data,
  input  logic            word_phase,
  input  logic            chirp_abort,
  output logic            stage_room,
  output logic            fr_valid,
  output logic            fr_first,
  output logic [31:0]     fr_data,
  output logic [TAGW-1:0] fr_tag
);

  localparam int HALF = FRAME_LEN / 2;
  localparam int HOPS_HELD = 256 / FRAME_LEN;

  // write request
  // Every word is registered here first, with the bank enables and the
  // half-word masks as separate flops, because each mask net otherwise
  // reaches 128 macro pins.
  logic        store_valid;
  logic [10:0] store_index;
  logic [31:0] store_data;
  logic        store_phase;
  logic        store_abort;
  logic [1:0]  store_enable;
  logic [1:0]  store_upper;
  logic [1:0]  store_lower;
  logic [6:0]  store_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_abort <= 1'b0;
      store_enable <= '0;
    end else begin
      store_valid <= word_valid;
      store_abort <= chirp_abort;
      store_enable[0] <= word_valid && !word_index[1];
      store_enable[1] <= word_valid && word_index[1];
    end
  end

  always_ff @(posedge clk) begin
    store_index <= word_index;
    store_data <= word_data;
    store_phase <= word_phase;
    store_upper[0] <= !word_index[1] && word_index[2];
    store_upper[1] <= word_index[1] && word_index[2];
    store_lower[0] <= !word_index[1] && !word_index[2];
    store_lower[1] <= word_index[1] && !word_index[2];
    store_address <= {word_index[0], word_index[8:3]};
  end

  // write side
  logic [11:0] written;
  logic        write_phase;
  logic        previous_phase;
  logic        chirp_complete;

  assign chirp_complete = store_valid && (store_index == 11'd2047);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (store_valid) begin
      written <= chirp_complete ? 12'd0 : {1'b0, store_index} + 12'd1;
    end else if (store_abort) begin
      written <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      write_phase <= store_phase;
    end
    if (chirp_complete) begin
      previous_phase <= store_phase;
    end
  end

  // read pointer
  logic [LOGF-1:0] next_frame;
  logic [1:0]      next_chan;
  logic            behind;
  logic [11:0]     ready_count;
  logic            next_ready;
  logic            active;
  logic [LOGF-1:0] active_frame;
  logic [1:0]      active_chan;
  logic            active_phase;
  logic [LOGN-1:0] position;
  logic            frame_end;
  logic            start;
  logic            wrap;

  // Frame f of channel c is complete once word 2N*f + 2N - 4 + c is written.
  assign ready_count = 12'({next_frame, (LOGN + 1)'(0)}) + 12'(2 * FRAME_LEN - 3) + 12'(next_chan);
  assign next_ready = behind || (written >= ready_count);
  assign frame_end = active && (position == LOGN'(FRAME_LEN - 1));
  assign start = next_ready && (!active || frame_end) && !(store_abort && !behind);
  assign wrap = (next_chan == 2'd3) && (next_frame == LOGF'(FRAMES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_frame <= '0;
      next_chan <= '0;
      behind <= 1'b0;
    end else begin
      if (start) begin
        next_chan <= next_chan + 2'd1;
        if (next_chan == 2'd3) begin
          next_frame <= next_frame + 1'b1;
        end
        if (wrap) begin
          behind <= 1'b0;
        end
      end
      if (store_abort && !behind) begin
        next_frame <= '0;
        next_chan <= '0;
      end
      if (chirp_complete) begin
        behind <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (start) begin
      active <= 1'b1;
      position <= '0;
    end else if (frame_end) begin
      active <= 1'b0;
    end else if (active) begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_frame <= next_frame;
      active_chan <= next_chan;
      active_phase <= behind ? previous_phase : write_phase;
    end
  end

  // ring room
  // A word may go into hop h of the ring once frame group h - HOPS_HELD + 1,
  // the last reader of that slot, has been read out. Up to five words are
  // already on their way when the sequencer acts on this flag.
  logic signed [7:0] groups_done;
  logic signed [7:0] write_hop;

  always_comb begin
    groups_done = 8'(signed'({1'b0, next_frame}));
    if (behind) begin
      groups_done = groups_done - 8'(FRAMES);
    end
    if (active && (next_chan == 2'd0)) begin
      groups_done = groups_done - 8'sd1;
    end
    write_hop = 8'(signed'({1'b0, (written + 12'd5) >> (LOGN + 1)}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_room <= 1'b0;
    end else begin
      stage_room <= (write_hop <= groups_done + 8'(HOPS_HELD - 2));
    end
  end

  // staging store
  logic signed [10:0] sample;
  logic               pad;
  logic [6:0]         read_address;
  logic [63:0]        read_data [2];

  assign sample = 11'(signed'({1'b0, active_frame, (LOGN - 1)'(0)})) + 11'(position) - 11'(HALF);
  assign pad = sample < 0;
  assign read_address = {active_chan[0], sample[6:1]};

  ims_sram_128x64 u_stage_0 (
    .clk           (clk),
    .write_enable  (store_enable[0]),
    .write_address (store_address),
    .write_data    ({store_data, store_data}),
    .write_mask    ({{32{store_upper[0]}}, {32{store_lower[0]}}}),
    .read_enable   (active && !active_chan[1]),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  ims_sram_128x64 u_stage_1 (
    .clk           (clk),
    .write_enable  (store_enable[1]),
    .write_address (store_address),
    .write_data    ({store_data, store_data}),
    .write_mask    ({{32{store_upper[1]}}, {32{store_lower[1]}}}),
    .read_enable   (active && active_chan[1]),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  // window index
  logic [LOGN-1:0] mirrored;
  logic [5:0]      window_index;

  assign mirrored = position[LOGN-1] ? LOGN'(FRAME_LEN) - position : position;
  assign window_index = 6'(mirrored) << (6 - LOGN);

  // read stage
  logic            read_valid;
  logic            read_first;
  logic            read_pad;
  logic            read_half;
  logic            read_bank;
  logic [5:0]      read_window;
  logic [TAGW-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= position == '0;
    read_pad <= pad;
    read_half <= sample[0];
    read_bank <= active_chan[1];
    read_window <= window_index;
    read_tag <= {active_phase, active_chan, active_frame};
  end

  // sample and coefficient
  logic [63:0]        read_word;
  logic [31:0]        read_sample;
  logic               sample_valid;
  logic               sample_first;
  logic [31:0]        sample_value;
  logic [15:0]        coefficient;
  logic [TAGW-1:0]    sample_tag;

  assign read_word = read_bank ? read_data[1] : read_data[0];
  assign read_sample = read_half ? read_word[63:32] : read_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= read_first;
    sample_value <= read_pad ? 32'd0 : read_sample;
    coefficient <= hann(read_window);
    sample_tag <= read_tag;
  end

  // window multiply
  // Each 16x16 product is kept as two partial products against the upper and
  // lower coefficient byte, and the next stage adds them with the rounding
  // constant, so neither stage carries a full multiplier and adder.
  logic               product_valid;
  logic               product_first;
  logic signed [24:0] high_i;
  logic signed [24:0] low_i;
  logic signed [24:0] high_q;
  logic signed [24:0] low_q;
  logic [TAGW-1:0]    product_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= sample_first;
    high_i <= 25'($signed(sample_value[31:16]) * $signed({1'b0, coefficient[15:8]}));
    low_i <= 25'($signed(sample_value[31:16]) * $signed({1'b0, coefficient[7:0]}));
    high_q <= 25'($signed(sample_value[15:0]) * $signed({1'b0, coefficient[15:8]}));
    low_q <= 25'($signed(sample_value[15:0]) * $signed({1'b0, coefficient[7:0]}));
    product_tag <= sample_tag;
  end

  // round and send
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign sum_i = (33'(high_i) <<< 8) + 33'(low_i) + 33'sd16384;
  assign sum_q = (33'(high_q) <<< 8) + 33'(low_q) + 33'sd16384;
  assign rounded_i = 16'(sum_i >>> 15);
  assign rounded_q = 16'(sum_q >>> 15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    fr_first <= product_first;
    fr_data <= {rounded_i, rounded_q};
    fr_tag <= product_tag;
  end

  // Periodic Hann coefficients round(32768 * (0.5 - 0.5 * cos(2 pi m / 64)))
  // for m = 0 to 32. The other half of the window mirrors them, and a 32-point
  // frame takes every second entry.
  function automatic logic [15:0] hann(input logic [5:0] index);
    case (index)
      6'd0:    hann = 16'd0;
      6'd1:    hann = 16'd79;
      6'd2:    hann = 16'd315;
      6'd3:    hann = 16'd705;
      6'd4:    hann = 16'd1247;
      6'd5:    hann = 16'd1935;
      6'd6:    hann = 16'd2761;
      6'd7:    hann = 16'd3719;
      6'd8:    hann = 16'd4799;
      6'd9:    hann = 16'd5990;
      6'd10:   hann = 16'd7282;
      6'd11:   hann = 16'd8661;
      6'd12:   hann = 16'd10114;
      6'd13:   hann = 16'd11628;
      6'd14:   hann = 16'd13188;
      6'd15:   hann = 16'd14778;
      6'd16:   hann = 16'd16384;
      6'd17:   hann = 16'd17990;
      6'd18:   hann = 16'd19580;
      6'd19:   hann = 16'd21140;
      6'd20:   hann = 16'd22654;
      6'd21:   hann = 16'd24107;
      6'd22:   hann = 16'd25486;
      6'd23:   hann = 16'd26778;
      6'd24:   hann = 16'd27969;
      6'd25:   hann = 16'd29049;
      6'd26:   hann = 16'd30007;
      6'd27:   hann = 16'd30833;
      6'd28:   hann = 16'd31521;
      6'd29:   hann = 16'd32063;
      6'd30:   hann = 16'd32453;
      6'd31:   hann = 16'd32689;
      default: hann = 16'd32768;
    endcase
  endfunction

endmodule
