// Flop delay line of DEPTH cycles for the short FFT feedback paths

module ims_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign data_out = line[DEPTH-1];

endmodule
