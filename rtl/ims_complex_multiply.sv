// Multiplies a + jb by C - jS and rounds the result back by 14 bits. We form
// the three products C(a + b), b(C - S) and a(C + S), so that the real part is
// the first minus the second and the imaginary part the first minus the third.
// Each product is eight radix-4 Booth rows that a carry-save tree reduces to two,
// and two more carry-save levels give each part as two rows in the cycle after
// the input register. The next cycle adds those two rows and keeps bits 14 and up.
module ims_complex_multiply #(
  parameter int IN_WIDTH = 23,
  parameter int OUT_WIDTH = 23
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  real_in,
  input  logic signed [IN_WIDTH-1:0]  imag_in,
  input  logic signed [15:0]          cosine,
  input  logic signed [15:0]          cosine_minus_sine,
  input  logic signed [15:0]          cosine_plus_sine,
  output logic signed [OUT_WIDTH-1:0] real_out,
  output logic signed [OUT_WIDTH-1:0] imag_out
);

  localparam int DIGITS = 8;
  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int ROW_WIDTH = IN_WIDTH + 2;
  localparam int PRODUCT_WIDTH = OUT_WIDTH + 14;
  localparam int PRODUCTS = 3;
  localparam int ROWS = DIGITS + 1;
  localparam int TREE_SIZE = 3 * ROWS - 4;

  // Each row keeps its sign bit inverted instead of extended, and this
  // constant takes back the 2^(ROW_WIDTH-1) that the inversion adds to each
  // of the sixteen rows of a part. The rounding constant 2^13 is folded in.
  function automatic logic [PRODUCT_WIDTH-1:0] offset();
    logic [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(8192);
    for (int i = 0; i < 2 * DIGITS; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * (i % DIGITS)));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] OFFSET = offset();

  logic signed [SUM_WIDTH-1:0] operand_q [PRODUCTS];
  logic [15:0]                 coefficient_q [PRODUCTS];

  logic [DIGITS-1:0] one [PRODUCTS];
  logic [DIGITS-1:0] two [PRODUCTS];
  logic [DIGITS-1:0] negative [PRODUCTS];

  logic [PRODUCT_WIDTH-1:0] tree [PRODUCTS][TREE_SIZE];
  logic [PRODUCT_WIDTH-1:0] real_tree [6];
  logic [PRODUCT_WIDTH-1:0] imag_tree [6];

  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imag_sum;
  logic [PRODUCT_WIDTH-1:0] imag_carry;
  logic [PRODUCT_WIDTH-1:0] real_product;
  logic [PRODUCT_WIDTH-1:0] imag_product;

  // One partial-product row: the digit selects x or 2x, a negative digit
  // inverts it (the +1 goes into the correction row), and the sign is inverted.
  function automatic logic [ROW_WIDTH-1:0] booth_row(input logic signed [SUM_WIDTH-1:0] value,
                                                     input logic one_times,
                                                     input logic two_times,
                                                     input logic invert);
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] row;
    selected = '0;
    if (one_times) begin
      selected = ROW_WIDTH'(value);
    end else if (two_times) begin
      selected = {value, 1'b0};
    end
    row = invert ? ~selected : selected;
    return {~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]};
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] majority(input logic [PRODUCT_WIDTH-1:0] x,
                                                        input logic [PRODUCT_WIDTH-1:0] y,
                                                        input logic [PRODUCT_WIDTH-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // input register with the pre-addition a + b
  always_ff @(posedge clk) begin
    operand_q[0] <= SUM_WIDTH'(real_in) + SUM_WIDTH'(imag_in);
    operand_q[1] <= SUM_WIDTH'(imag_in);
    operand_q[2] <= SUM_WIDTH'(real_in);
    coefficient_q[0] <= cosine;
    coefficient_q[1] <= cosine_minus_sine;
    coefficient_q[2] <= cosine_plus_sine;
  end

  // Booth digits, negated for the two subtracted products
  always_comb begin
    for (int k = 0; k < PRODUCTS; k++) begin
      for (int i = 0; i < DIGITS; i++) begin
        one[k][i] = coefficient_q[k][2*i] ^ (i > 0 ? coefficient_q[k][2*i-1] : 1'b0);
        two[k][i] = coefficient_q[k][2*i+1] ? !coefficient_q[k][2*i] && (i > 0 ? !coefficient_q[k][2*i-1] : 1'b1)
                                             : coefficient_q[k][2*i] && (i > 0 ? coefficient_q[k][2*i-1] : 1'b0);
        negative[k][i] = coefficient_q[k][2*i+1] ^ (k > 0);
      end
    end
  end

  // Each product's rows and correction row, reduced three at a time in
  // arrival order down to two rows. The offset only has bit 13 below the sign
  // columns, so it shares the first product's correction row.
  always_comb begin
    for (int k = 0; k < PRODUCTS; k++) begin
      for (int i = 0; i < DIGITS; i++) begin
        tree[k][i] = PRODUCT_WIDTH'(booth_row(operand_q[k], one[k][i], two[k][i], negative[k][i])) << (2 * i);
      end
      tree[k][DIGITS] = k == 0 ? OFFSET : '0;
      for (int i = 0; i < DIGITS; i++) begin
        tree[k][DIGITS][2*i] = negative[k][i];
      end
      for (int j = 0; j < ROWS - 2; j++) begin
        tree[k][ROWS+2*j] = tree[k][3*j] ^ tree[k][3*j+1] ^ tree[k][3*j+2];
        tree[k][ROWS+2*j+1] = majority(tree[k][3*j], tree[k][3*j+1], tree[k][3*j+2]) << 1;
      end
    end
  end

  // parts as the first product minus the second or third
  always_comb begin
    real_tree[0] = tree[0][TREE_SIZE-2];
    real_tree[1] = tree[0][TREE_SIZE-1];
    real_tree[2] = tree[1][TREE_SIZE-2];
    real_tree[3] = tree[1][TREE_SIZE-1];
    real_tree[4] = real_tree[0] ^ real_tree[1] ^ real_tree[2];
    real_tree[5] = majority(real_tree[0], real_tree[1], real_tree[2]) << 1;
    imag_tree[0] = tree[0][TREE_SIZE-2];
    imag_tree[1] = tree[0][TREE_SIZE-1];
    imag_tree[2] = tree[2][TREE_SIZE-2];
    imag_tree[3] = tree[2][TREE_SIZE-1];
    imag_tree[4] = imag_tree[0] ^ imag_tree[1] ^ imag_tree[2];
    imag_tree[5] = majority(imag_tree[0], imag_tree[1], imag_tree[2]) << 1;
  end

  always_ff @(posedge clk) begin
    real_sum <= real_tree[3] ^ real_tree[4] ^ real_tree[5];
    real_carry <= majority(real_tree[3], real_tree[4], real_tree[5]) << 1;
    imag_sum <= imag_tree[3] ^ imag_tree[4] ^ imag_tree[5];
    imag_carry <= majority(imag_tree[3], imag_tree[4], imag_tree[5]) << 1;
  end

  // final sum and rounding shift
  assign real_product = real_sum + real_carry;
  assign imag_product = imag_sum + imag_carry;

  always_ff @(posedge clk) begin
    real_out <= OUT_WIDTH'(real_product >> 14);
    imag_out <= OUT_WIDTH'(imag_product >> 14);
  end

endmodule
