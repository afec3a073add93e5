// Significand multiplier tree

module hme_fma_multiplier #(
  parameter int WIDTH = 75
) (
  input  logic [23:0]      multiplicand,
  input  logic [23:0]      multiplier,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int ROWS = 13;
  localparam int LEVELS = 5;

  // Every row carries an inverted sign bit in place of its sign extension,
  // and this constant removes the offset, so sum + carry equals the product
  // modulo 2^WIDTH.
  localparam logic [WIDTH-1:0] EXTENSION = WIDTH'(0) - (WIDTH'(25'h155_5555) << 25);

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic [26:0]     digits;
  logic [25:0]     extended;
  logic [ROWS-1:0] negative;

  assign digits = {2'b00, multiplier, 1'b0};
  assign extended = {1'b0, multiplicand, 1'b0};

  // select radix-4 partial products
  for (genvar row = 0; row < ROWS; row++) begin : g_partial
    logic [2:0]       group;
    logic             one;
    logic             two;
    logic [24:0]      selected;
    logic [25:0]      pattern;
    logic [WIDTH-1:0] value;

    assign group = digits[2 * row + 2:2 * row];
    assign one = group[1] ^ group[0];
    assign two = (group[2] & !group[1] & !group[0]) | (!group[2] & group[1] & group[0]);
    assign negative[row] = group[2];
    assign selected = ((extended[25:1] & {25{one}}) | (extended[24:0] & {25{two}})) ^ {25{negative[row]}};
    assign pattern = {!negative[row], selected};

    // place the previous row's negation one below the row
    if (row == 0) begin : g_first
      assign value = WIDTH'(pattern) + EXTENSION;
    end else begin : g_next
      assign value = WIDTH'({pattern, 1'b0, negative[row - 1]}) << (2 * row - 2);
    end
  end

  // reduce every three rows to two
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] rows [0:COUNT-1];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = g_partial[row].value;
      end
    end else begin : g_next
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level - 1].rows[3 * group];
        assign second = g_level[level - 1].rows[3 * group + 1];
        assign third = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                     | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                     | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < rows_at(level - 1); rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_level[level - 1].rows[rest];
      end
    end
  end

  // keep the last two rows
  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
