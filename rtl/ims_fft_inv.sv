// Inverse transform of each excised frame, a radix-2^2 single-path
// delay-feedback pipeline in decimation in time. Positions enter in the
// spectrum's bit-reversed bin order and time samples leave in natural order,
// I and Q being swapped on the way in and out to turn the forward kernel into
// N times the inverse transform. The unit runs on a clock gated by adv, so the
// whole pipeline, its register file included, holds while the output side stalls.
module ims_fft_inv #(
  parameter int FRAME_LEN = 64,
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 adv,
  input  logic                 fi_valid,
  input  logic                 fi_first,
  input  logic [31:0]          fi_data,
  input  logic [TAG_WIDTH-1:0] fi_tag,
  output logic                 fo_valid,
  output logic                 fo_first,
  output logic [35:0]          fo_data,
  output logic [TAG_WIDTH-1:0] fo_tag
);

  localparam int STAGES = $clog2(FRAME_LEN);
  localparam int WIDTH = 23;
  localparam int LAST_SPAN = FRAME_LEN / 2;

  // Block i holds forward stage STAGES-1-i, its twiddle coming first.
  function automatic bit has_twiddle(input int block);
    int stage;
    stage = STAGES - 1 - block;
    return stage % 2 == 1 && stage != STAGES - 1;
  endfunction

  // width after the twiddle and butterfly of block i
  function automatic int block_width(input int block);
    int width;
    width = 16;
    for (int i = 0; i <= block; i++) begin
      width = width + 1 + int'(has_twiddle(i));
    end
    return width < WIDTH ? width : WIDTH;
  endfunction

  logic gclk;

  logic                 input_first;
  logic [TAG_WIDTH-1:0] input_tag;
  logic [31:0]          input_data;

  logic [2*WIDTH-1:0] macro_line_in;
  logic [2*WIDTH-1:0] macro_line_out;
  logic [2*WIDTH-1:0] write_data;
  logic [2*WIDTH-1:0] read_data;
  logic [4:0]         write_address;
  logic [4:0]         read_address;

  logic [STAGES-1:0]       output_position;
  logic signed [WIDTH-1:0] result_real;
  logic signed [WIDTH-1:0] result_imag;

  // The value fits 18 bits when the bits above bit 17 agree with its sign.
  function automatic logic [17:0] saturate(input logic [WIDTH-1:0] value);
    logic [WIDTH-18:0] top;
    top = value[WIDTH-1:17];
    if (top == '0 || top == '1) begin
      return value[17:0];
    end
    return value[WIDTH-1] ? 18'h20000 : 18'h1ffff;
  endfunction

  // The clock also runs during reset so that a stalled unit still clears.
  ims_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (adv || !rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // input register, I and Q swapped
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      input_first <= 1'b0;
    end else begin
      input_first <= fi_valid && fi_first;
    end
  end

  always_ff @(posedge gclk) begin
    input_tag <= fi_tag;
    input_data <= {fi_data[15:0], fi_data[31:16]};
  end

  // twiddles and stages in the reverse order of the forward transform
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam int FORWARD_STAGE = STAGES - 1 - i;
    localparam int SPAN = 1 << i;
    localparam int IN_WIDTH = i == 0 ? 16 : block_width(i - 1);
    localparam int TWIDDLE_WIDTH = has_twiddle(i) ? IN_WIDTH + 1 : IN_WIDTH;
    localparam int OUT_WIDTH = block_width(i);

    logic                       first_in;
    logic [TAG_WIDTH-1:0]       tag_in;
    logic [2*IN_WIDTH-1:0]      data_in;
    logic                       twiddle_first;
    logic [TAG_WIDTH-1:0]       twiddle_tag;
    logic [2*TWIDDLE_WIDTH-1:0] twiddle_data;
    logic [2*OUT_WIDTH-1:0]     line_in;
    logic [2*OUT_WIDTH-1:0]     line_out;
    logic                       first_out;
    logic [TAG_WIDTH-1:0]       tag_out;
    logic [2*OUT_WIDTH-1:0]     data_out;

    if (i == 0) begin : g_input
      assign first_in = input_first;
      assign tag_in = input_tag;
      assign data_in = input_data;
    end else begin : g_chain
      assign first_in = g_stage[i-1].first_out;
      assign tag_in = g_stage[i-1].tag_out;
      assign data_in = g_stage[i-1].data_out;
    end

    if (has_twiddle(i)) begin : g_twiddle
      ims_fft_twiddle #(
        .SIZE      (4 * SPAN),
        .TAG_WIDTH (TAG_WIDTH),
        .IN_WIDTH  (IN_WIDTH),
        .OUT_WIDTH (TWIDDLE_WIDTH)
      ) u_twiddle (
        .clk       (gclk),
        .rst_n     (rst_n),
        .first_in  (first_in),
        .tag_in    (tag_in),
        .data_in   (data_in),
        .first_out (twiddle_first),
        .tag_out   (twiddle_tag),
        .data_out  (twiddle_data)
      );
    end else begin : g_direct
      assign twiddle_first = first_in;
      assign twiddle_tag = tag_in;
      assign twiddle_data = data_in;
    end

    ims_fft_butterfly #(
      .POSITION_WIDTH (STAGES),
      .SPAN           (SPAN),
      .ROTATE         (FORWARD_STAGE % 2 == 1),
      .TRANSPOSED     (1'b1),
      .TAG_WIDTH      (TAG_WIDTH),
      .IN_WIDTH       (TWIDDLE_WIDTH),
      .OUT_WIDTH      (OUT_WIDTH)
    ) u_butterfly (
      .clk       (gclk),
      .rst_n     (rst_n),
      .first_in  (twiddle_first),
      .tag_in    (twiddle_tag),
      .data_in   (twiddle_data),
      .line_in   (line_in),
      .line_out  (line_out),
      .first_out (first_out),
      .tag_out   (tag_out),
      .data_out  (data_out)
    );

    if (i == STAGES - 1) begin : g_macro_line
      assign macro_line_in = line_in;
      assign line_out = macro_line_out;
    end else begin : g_flop_line
      ims_fft_delay #(
        .DEPTH (SPAN),
        .WIDTH (2 * OUT_WIDTH)
      ) u_line (
        .clk      (gclk),
        .data_in  (line_in),
        .data_out (line_out)
      );
    end
  end

  // The line is registered on both sides of the macro, so the read runs
  // LAST_SPAN - 3 addresses behind the write to keep the loop at LAST_SPAN.
  always_ff @(posedge gclk) begin
    write_data <= macro_line_in;
    macro_line_out <= read_data;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address + 5'(35 - LAST_SPAN);

  ims_sram_32x46 u_delay (
    .clk           (gclk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // output register, I and Q swapped back
  assign result_real = g_stage[STAGES-1].data_out[2*WIDTH-1:WIDTH];
  assign result_imag = g_stage[STAGES-1].data_out[WIDTH-1:0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fo_first <= 1'b0;
      output_position <= '0;
    end else begin
      fo_first <= g_stage[STAGES-1].first_out;
      if (g_stage[STAGES-1].first_out) begin
        fo_valid <= 1'b1;
        output_position <= '0;
      end else if (fo_valid) begin
        fo_valid <= output_position != STAGES'(FRAME_LEN - 1);
        output_position <= output_position + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (g_stage[STAGES-1].first_out) begin
      fo_tag <= g_stage[STAGES-1].tag_out;
    end
    fo_data <= {saturate(result_imag), saturate(result_real)};
  end

endmodule
