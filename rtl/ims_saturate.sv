// Signed saturation from IN_WIDTH to OUT_WIDTH bits

module ims_saturate #(
  parameter int IN_WIDTH = 18,
  parameter int OUT_WIDTH = 16
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] result
);

  logic fits;

  assign fits = value[IN_WIDTH-1:OUT_WIDTH-1] == '0 || value[IN_WIDTH-1:OUT_WIDTH-1] == '1;

  always_comb begin
    if (fits) begin
      result = value[OUT_WIDTH-1:0];
    end else if (value[IN_WIDTH-1]) begin
      result = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    end else begin
      result = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    end
  end

endmodule
