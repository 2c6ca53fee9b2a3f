// Reset synchronizer, asynchronous assert and synchronous release
module ims_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_first,
  output logic rst_n_out
);

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_first <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      rst_n_first <= 1'b1;
      rst_n_out <= rst_n_first;
    end
  end

endmodule
