// Carry-save reduction of ROWS addends to two, by levels of full adders

module ims_carry_save #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] rows_in [ROWS];
    logic [WIDTH-1:0] rows_out [ROWS];

    if (level == 0) begin : g_first
      assign rows_in = rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    always_comb begin
      for (int row = 0; row < ROWS; row++) begin
        rows_out[row] = '0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
        rows_out[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1]) | (rows_in[3*group] & rows_in[3*group+2]) | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
      end
      for (int row = 3 * GROUPS; row < COUNT; row++) begin
        rows_out[2*GROUPS + row - 3*GROUPS] = rows_in[row];
      end
    end
  end

  if (LEVELS == 0) begin : g_none
    assign sum = rows[0];
    assign carry = (ROWS > 1) ? rows[ROWS-1] : '0;
  end else begin : g_some
    assign sum = g_level[LEVELS-1].rows_out[0];
    assign carry = g_level[LEVELS-1].rows_out[1];
  end

endmodule
