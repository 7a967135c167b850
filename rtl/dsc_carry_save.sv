// ============================================================================
// dsc_carry_save.sv
// Carry-save reduction of many addends to two
// ============================================================================

// Each level adds the rows in threes with full adders, so the depth grows
// with the logarithm of the row count and no carry runs along a row. The
// sum and carry outputs add to the sum of the rows modulo 2^WIDTH.
module dsc_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      if (result > 2) begin
        result = 2 * (result / 3) + result % 3;
      end
    end
    return result;
  endfunction

  function automatic int level_count(input int count);
    int result;
    result = 0;
    while (rows_after(count, result) > 2) begin
      result++;
    end
    return result;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_after(ROWS, level);
    localparam int ADDERS  = INPUTS / 3;
    localparam int OUTPUTS = rows_after(ROWS, level + 1);

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = level_rows[level][3*adder];
      assign b        = level_rows[level][3*adder+1];
      assign c        = level_rows[level][3*adder+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign level_rows[level+1][2*adder]   = a ^ b ^ c;
      assign level_rows[level+1][2*adder+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * ADDERS; row < INPUTS; row++) begin : g_pass
      assign level_rows[level+1][row-ADDERS] = level_rows[level][row];
    end

    for (genvar row = OUTPUTS; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = (rows_after(ROWS, LEVELS) > 1) ? level_rows[LEVELS][1] : '0;

endmodule
