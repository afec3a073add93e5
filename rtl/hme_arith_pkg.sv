// Arithmetic helpers

package hme_arith_pkg;

  localparam logic [1:0] CLASS_NUMBER = 2'd0;
  localparam logic [1:0] CLASS_ZERO = 2'd1;
  localparam logic [1:0] CLASS_INFINITY = 2'd2;
  localparam logic [1:0] CLASS_NAN = 2'd3;

  localparam int MAX_ROWS = 20;

  typedef logic [63:0] row_t;
  typedef row_t [MAX_ROWS-1:0] rows_t;

  // reduce three rows to two until two are left
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int remaining;
    int groups;
    remaining = count;
    while (remaining > 2) begin
      groups = remaining / 3;
      next = rows;
      for (int group = 0; group < groups; group++) begin
        next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                             | (rows[3 * group] & rows[3 * group + 2])
                             | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
      for (int row = 3 * groups; row < remaining; row++) begin
        next[row - groups] = rows[row];
      end
      rows = next;
      remaining = remaining - groups;
    end
    return rows;
  endfunction

  // add two rows with a Sklansky carry tree
  function automatic row_t add(input row_t first, input row_t second);
    row_t carry_generate;
    row_t carry_propagate;
    row_t next_generate;
    row_t next_propagate;
    int source;
    carry_generate = first & second;
    carry_propagate = first ^ second;
    for (int level = 0; level < 6; level++) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          source = ((bit_index >> level) << level) - 1;
          next_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[source]);
          next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[source];
        end
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return first ^ second ^ {carry_generate[62:0], 1'b0};
  endfunction

  // square a 16-bit value, a row i above 8 shares row i - 9 because they do not overlap
  function automatic rows_t square_rows(input logic [15:0] value);
    rows_t rows;
    int target;
    rows = '0;
    for (int row = 0; row < 16; row++) begin
      target = (row < 9) ? row : row - 9;
      if (value[row]) begin
        rows[target] = rows[target] | ((row_t'(value) >> (row + 1)) << (2 * row + 2)) | (row_t'(1) << (2 * row));
      end
    end
    return rows;
  endfunction

endpackage
