// Forward transform of each windowed frame, a radix-2^2 single-path
// delay-feedback pipeline in decimation in frequency. Samples enter in natural
// order one per cycle and the bins leave in bit-reversed order, narrowed to
// 16 bits for the spectrum store. The pipeline runs every cycle, and each stage
// restarts its position count at the first sample of a frame, so frames may
// follow each other directly or with gaps. Every butterfly and twiddle adds one
// bit of growth, up to the 23 bits that any frame's result needs.
module ims_fft_fwd #(
  parameter int FRAME_LEN = 64,
  parameter int TAG_WIDTH = 3 + $clog2(1024 / FRAME_LEN)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         fr_valid,
  input  logic                         fr_first,
  input  logic [31:0]                  fr_data,
  input  logic [TAG_WIDTH-1:0]         fr_tag,
  output logic                         ff_valid,
  output logic [31:0]                  ff_data,
  output logic [$clog2(FRAME_LEN)-1:0] ff_pos,
  output logic [TAG_WIDTH-1:0]         ff_tag
);

  localparam int STAGES = $clog2(FRAME_LEN);
  localparam int WIDTH = 23;
  localparam int SHIFT = STAGES - 1;
  localparam int FIRST_SPAN = FRAME_LEN / 2;

  function automatic bit has_twiddle(input int stage);
    return stage % 2 == 1 && stage != STAGES - 1;
  endfunction

  // width after stage s and its twiddle
  function automatic int stage_width(input int stage);
    int width;
    width = 16;
    for (int s = 0; s <= stage; s++) begin
      width = width + 1 + int'(has_twiddle(s));
    end
    return width < WIDTH ? width : WIDTH;
  endfunction

  localparam int FIRST_WIDTH = stage_width(0);

  logic                 input_first;
  logic [TAG_WIDTH-1:0] input_tag;
  logic [31:0]          input_data;

  logic [2*FIRST_WIDTH-1:0] macro_line_in;
  logic [2*FIRST_WIDTH-1:0] macro_line_out;
  logic [2*WIDTH-1:0]       write_data;
  // The first stage is narrower than the macro, so the top bits stay unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WIDTH-1:0]       read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]               write_address;
  logic [4:0]               read_address;

  logic signed [WIDTH-1:0] result_real;
  logic signed [WIDTH-1:0] result_imag;
  logic [WIDTH:0]          rounded_real;
  logic [WIDTH:0]          rounded_imag;
  logic                    rounded_first;

  // The shifted value fits 16 bits when the bits above it agree with its sign.
  function automatic logic [15:0] saturate(input logic [WIDTH:0] value);
    logic [WIDTH-SHIFT-15:0] top;
    top = value[WIDTH:SHIFT+15];
    if (top == '0 || top == '1) begin
      return value[SHIFT+15:SHIFT];
    end
    return value[WIDTH] ? 16'h8000 : 16'h7fff;
  endfunction

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_first <= 1'b0;
    end else begin
      input_first <= fr_valid && fr_first;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= fr_tag;
    input_data <= fr_data;
  end

  // stages and twiddles
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int SPAN = FRAME_LEN >> (s + 1);
    localparam int IN_WIDTH = s == 0 ? 16 : stage_width(s - 1);
    localparam int BUTTERFLY_WIDTH = IN_WIDTH < WIDTH ? IN_WIDTH + 1 : WIDTH;
    localparam int OUT_WIDTH = stage_width(s);

    logic                         first_in;
    logic [TAG_WIDTH-1:0]         tag_in;
    logic [2*IN_WIDTH-1:0]        data_in;
    logic [2*BUTTERFLY_WIDTH-1:0] line_in;
    logic [2*BUTTERFLY_WIDTH-1:0] line_out;
    logic                         butterfly_first;
    logic [TAG_WIDTH-1:0]         butterfly_tag;
    logic [2*BUTTERFLY_WIDTH-1:0] butterfly_data;
    logic                         first_out;
    logic [TAG_WIDTH-1:0]         tag_out;
    logic [2*OUT_WIDTH-1:0]       data_out;

    if (s == 0) begin : g_input
      assign first_in = input_first;
      assign tag_in = input_tag;
      assign data_in = input_data;
    end else begin : g_chain
      assign first_in = g_stage[s-1].first_out;
      assign tag_in = g_stage[s-1].tag_out;
      assign data_in = g_stage[s-1].data_out;
    end

    ims_fft_butterfly #(
      .POSITION_WIDTH (STAGES),
      .SPAN           (SPAN),
      .ROTATE         (s % 2 == 1),
      .TRANSPOSED     (1'b0),
      .TAG_WIDTH      (TAG_WIDTH),
      .IN_WIDTH       (IN_WIDTH),
      .OUT_WIDTH      (BUTTERFLY_WIDTH)
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .first_in  (first_in),
      .tag_in    (tag_in),
      .data_in   (data_in),
      .line_in   (line_in),
      .line_out  (line_out),
      .first_out (butterfly_first),
      .tag_out   (butterfly_tag),
      .data_out  (butterfly_data)
    );

    if (s == 0) begin : g_macro_line
      assign macro_line_in = line_in;
      assign line_out = macro_line_out;
    end else begin : g_flop_line
      ims_fft_delay #(
        .DEPTH (SPAN),
        .WIDTH (2 * BUTTERFLY_WIDTH)
      ) u_line (
        .clk      (clk),
        .data_in  (line_in),
        .data_out (line_out)
      );
    end

    if (has_twiddle(s)) begin : g_twiddle
      ims_fft_twiddle #(
        .SIZE      (4 * SPAN),
        .TAG_WIDTH (TAG_WIDTH),
        .IN_WIDTH  (BUTTERFLY_WIDTH),
        .OUT_WIDTH (OUT_WIDTH)
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .first_in  (butterfly_first),
        .tag_in    (butterfly_tag),
        .data_in   (butterfly_data),
        .first_out (first_out),
        .tag_out   (tag_out),
        .data_out  (data_out)
      );
    end else begin : g_direct
      assign first_out = butterfly_first;
      assign tag_out = butterfly_tag;
      assign data_out = butterfly_data;
    end
  end

  // The line is registered on both sides of the macro, so the read runs
  // FIRST_SPAN - 3 addresses behind the write to keep the loop at FIRST_SPAN.
  always_ff @(posedge clk) begin
    write_data <= (2 * WIDTH)'(macro_line_in);
    macro_line_out <= read_data[2*FIRST_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address + 5'(35 - FIRST_SPAN);

  ims_sram_32x46 u_delay (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // narrowing for the spectrum store, rounding then saturation
  assign result_real = g_stage[STAGES-1].data_out[2*WIDTH-1:WIDTH];
  assign result_imag = g_stage[STAGES-1].data_out[WIDTH-1:0];

  always_ff @(posedge clk) begin
    rounded_real <= (WIDTH + 1)'(result_real) + (WIDTH + 1)'(1 << (SHIFT - 1));
    rounded_imag <= (WIDTH + 1)'(result_imag) + (WIDTH + 1)'(1 << (SHIFT - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_first <= 1'b0;
    end else begin
      rounded_first <= g_stage[STAGES-1].first_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ff_valid <= 1'b0;
      ff_pos <= '0;
    end else if (rounded_first) begin
      ff_valid <= 1'b1;
      ff_pos <= '0;
    end else if (ff_valid) begin
      ff_valid <= ff_pos != STAGES'(FRAME_LEN - 1);
      ff_pos <= ff_pos + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_first) begin
      ff_tag <= g_stage[STAGES-1].tag_out;
    end
    ff_data <= {saturate(rounded_real), saturate(rounded_imag)};
  end

endmodule
