module rtu_carry_save_tree #(
  parameter int ROWS = 6,
  parameter int WIDTH = 32
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum_row,
  output logic [WIDTH-1:0]      carry_row
);

  function automatic int rows_after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // row-wise 3:2 compression until two rows are left
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [COUNT*WIDTH-1:0] level_rows;

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;
      logic [ABOVE*WIDTH-1:0] above;

      assign above = g_level[level-1].level_rows;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = above[(3*group)*WIDTH +: WIDTH];
        assign y = above[(3*group+1)*WIDTH +: WIDTH];
        assign z = above[(3*group+2)*WIDTH +: WIDTH];
        assign level_rows[(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign level_rows[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_rest
        assign level_rows[(rest-GROUPS)*WIDTH +: WIDTH] = above[rest*WIDTH +: WIDTH];
      end
    end
  end

  if (rows_at(LEVELS) == 2) begin : g_two
    assign sum_row = g_level[LEVELS].level_rows[WIDTH-1:0];
    assign carry_row = g_level[LEVELS].level_rows[2*WIDTH-1:WIDTH];
  end else begin : g_one
    assign sum_row = g_level[LEVELS].level_rows[WIDTH-1:0];
    assign carry_row = '0;
  end

endmodule
