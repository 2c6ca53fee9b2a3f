// Behavioural model of the kit's 128x64 two-port register file

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input      [63:0] wdata_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [63:0] memory [0:127];

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The nonblocking update above lands after this read, so a read of the
  // address being written returns the old word, as the macro does. An edge
  // with ren_in low leaves the output undefined, as the kit's fake memories
  // have it, so it takes random bits and a design that counts on the last
  // word holding fails in simulation.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {$random, $random};
    end
  end

endmodule
