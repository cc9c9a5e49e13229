// Wallace reduction of equal-width rows down to RESULT_ROWS rows of the same sum

module carry_save_tree #(
  parameter int WIDTH       = 32,
  parameter int ROWS        = 16,
  parameter int RESULT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [RESULT_ROWS-1:0][WIDTH-1:0] reduced
);

  // Each level adds the rows in groups of three and passes the rest on.
  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int levels_needed(input int count);
    int levels;
    levels = 0;
    while (count > RESULT_ROWS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed(ROWS);

  for (genvar level = 0; level <= LEVELS; level++) begin : level_rows
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : inputs
      for (genvar k = 0; k < COUNT; k++) begin : row_input
        assign row[k] = rows[k];
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = level_rows[level-1].row[3*group];
        assign b = level_rows[level-1].row[3*group+1];
        assign c = level_rows[level-1].row[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar k = 3 * GROUPS; k < PREVIOUS; k++) begin : pass
        assign row[2*GROUPS+k-3*GROUPS] = level_rows[level-1].row[k];
      end
    end
  end

  for (genvar k = 0; k < RESULT_ROWS; k++) begin : result
    assign reduced[k] = level_rows[LEVELS].row[k];
  end

endmodule
