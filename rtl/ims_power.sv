// Bin power I*I + Q*Q in two stages, saturated to WIDTH bits. Both squares
// are written as partial-product rows of the magnitudes and reduced together
// by a carry-save tree in the first stage, and the second stage adds the last
// two rows and saturates. A magnitude of 2^(WIDTH/2) or more saturates the
// power by itself, so only the low WIDTH/2 bits of each magnitude are squared.

module ims_power #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [31:0]      sample,
  output logic [WIDTH-1:0] power
);

  localparam int ROOT = WIDTH / 2;
  localparam int SIZE = WIDTH + 1;
  localparam int ROWS = 2 * ROOT + 2;

  // With the one's complement c of a negative component, |v| = c + 1 and
  // |v|^2 = c^2 + (2c + 1), which avoids a carry chain before the square.
  logic [1:0]      sign;
  logic [15:0]     complement [2];
  logic [ROOT-1:0] root [2];
  logic [1:0]      outside;

  assign sign = {sample[31], sample[15]};
  assign complement[1] = sample[31:16] ^ {16{sign[1]}};
  assign complement[0] = sample[15:0] ^ {16{sign[0]}};

  for (genvar part = 0; part < 2; part++) begin : g_part
    assign root[part] = complement[part][ROOT-1:0];
    if (ROOT < 16) begin : g_limit
      assign outside[part] = complement[part][15:ROOT] != '0 || (sign[part] && root[part] == '1);
    end else begin : g_full
      assign outside[part] = 1'b0;
    end
  end

  // partial-product rows
  logic [SIZE-1:0] products [ROWS];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < ROOT - 1; i++) begin
        products[part*(ROOT+1) + i] = (SIZE'(root[part] >> (i + 1)) & {SIZE{root[part][i]}}) << (2 * i + 2);
      end
      products[part*(ROOT+1) + ROOT - 1] = '0;
      for (int i = 0; i < ROOT; i++) begin
        products[part*(ROOT+1) + ROOT - 1][2*i] = root[part][i];
      end
      products[part*(ROOT+1) + ROOT] = SIZE'({root[part], 1'b1}) & {SIZE{sign[part]}};
    end
  end

  // carry-save reduction
  logic [SIZE-1:0] reduced_sum;
  logic [SIZE-1:0] reduced_carry;

  ims_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (SIZE)
  ) u_carry_save (
    .rows  (products),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  // carry-save result
  logic [SIZE-1:0] partial_sum;
  logic [SIZE-1:0] partial_carry;
  logic            overflow;
  logic [SIZE-1:0] total;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum <= reduced_sum;
      partial_carry <= reduced_carry;
      overflow <= outside != 2'b00;
    end
  end

  // final add and saturation
  assign total = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (enable) begin
      power <= (overflow || total[WIDTH]) ? '1 : total[WIDTH-1:0];
    end
  end

endmodule
