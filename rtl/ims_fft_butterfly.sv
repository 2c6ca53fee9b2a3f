// One radix-2 stage of a single-path delay-feedback FFT with span SPAN. In the
// first half of every block of 2*SPAN positions the input goes into the delay
// line while the line returns the previous block's differences, and in the
// second half each input meets its partner from the line, the sum leaving and
// the difference going back in. A rotating stage multiplies the lower input by
// -j (decimation in frequency) or, when TRANSPOSED, the difference (decimation
// in time) in every odd block of 2*SPAN. The output is one bit wider than the
// input until the full internal width is reached.
module ims_fft_butterfly #(
  parameter int POSITION_WIDTH = 6,
  parameter int SPAN = 32,
  parameter bit ROTATE = 1'b0,
  parameter bit TRANSPOSED = 1'b0,
  parameter int TAG_WIDTH = 7,
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   first_in,
  input  logic [TAG_WIDTH-1:0]   tag_in,
  input  logic [2*IN_WIDTH-1:0]  data_in,
  output logic [2*OUT_WIDTH-1:0] line_in,
  input  logic [2*OUT_WIDTH-1:0] line_out,
  output logic                   first_out,
  output logic [TAG_WIDTH-1:0]   tag_out,
  output logic [2*OUT_WIDTH-1:0] data_out
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam logic [POSITION_WIDTH-1:0] MIDDLE = POSITION_WIDTH'(SPAN);
  localparam logic [POSITION_WIDTH-1:0] ODD_BLOCK = POSITION_WIDTH'(2 * SPAN);

  logic [POSITION_WIDTH-1:0] count;
  logic [POSITION_WIDTH-1:0] position;
  logic                      active;
  logic                      second_half;
  logic                      rotate;
  logic [TAG_WIDTH-1:0]      tag_hold;

  logic signed [OUT_WIDTH-1:0] upper_real;
  logic signed [OUT_WIDTH-1:0] upper_imag;
  logic signed [OUT_WIDTH-1:0] lower_real;
  logic signed [OUT_WIDTH-1:0] lower_imag;
  logic signed [OUT_WIDTH-1:0] sum_real;
  logic signed [OUT_WIDTH-1:0] sum_imag;
  logic signed [OUT_WIDTH-1:0] difference_real;
  logic signed [OUT_WIDTH-1:0] difference_imag;

  // frame position
  assign position = first_in ? '0 : count;
  assign second_half = position[SPAN_BIT];
  assign rotate = ROTATE && (position & ODD_BLOCK) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      active <= 1'b0;
      first_out <= 1'b0;
    end else begin
      count <= position + 1'b1;
      first_out <= active && position == MIDDLE;
      if (first_in) begin
        active <= 1'b1;
      end else if (position == MIDDLE) begin
        active <= 1'b0;
      end
    end
  end

  // The tag is held from a frame's first input until the next one, which is
  // always after this stage has passed the frame's first output on.
  always_ff @(posedge clk) begin
    if (first_in) begin
      tag_hold <= tag_in;
    end
  end

  assign tag_out = tag_hold;

  // butterfly
  assign upper_real = line_out[2*OUT_WIDTH-1:OUT_WIDTH];
  assign upper_imag = line_out[OUT_WIDTH-1:0];
  assign lower_real = OUT_WIDTH'($signed(data_in[2*IN_WIDTH-1:IN_WIDTH]));
  assign lower_imag = OUT_WIDTH'($signed(data_in[IN_WIDTH-1:0]));

  if (TRANSPOSED) begin : g_transposed
    assign sum_real = upper_real + lower_real;
    assign sum_imag = upper_imag + lower_imag;
    assign difference_real = rotate ? upper_imag - lower_imag : upper_real - lower_real;
    assign difference_imag = rotate ? lower_real - upper_real : upper_imag - lower_imag;
  end else begin : g_direct
    assign sum_real = rotate ? upper_real + lower_imag : upper_real + lower_real;
    assign sum_imag = rotate ? upper_imag - lower_real : upper_imag + lower_imag;
    assign difference_real = rotate ? upper_real - lower_imag : upper_real - lower_real;
    assign difference_imag = rotate ? upper_imag + lower_real : upper_imag - lower_imag;
  end

  assign line_in = second_half ? {difference_real, difference_imag} : {lower_real, lower_imag};

  always_ff @(posedge clk) begin
    data_out <= second_half ? {sum_real, sum_imag} : line_out;
  end

endmodule
