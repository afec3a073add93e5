// Leading zero counter

module hme_leading_zeros #(
  parameter int WIDTH = 74,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 1 << COUNT_WIDTH;

  logic [PADDED-1:0] padded;

  // A one below the value makes an all-zero value count to WIDTH.
  assign padded = PADDED'({value, 1'b1}) << (PADDED - WIDTH - 1);

  // merge upper and lower halves, from single bits up
  for (genvar level = 0; level <= COUNT_WIDTH; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]       empty;
    logic [COUNT_WIDTH-1:0] partial [0:NODES-1];

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign empty[node] = !padded[node];
        assign partial[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic upper_empty;

        assign upper_empty = g_level[level - 1].empty[2 * node + 1];
        assign empty[node] = upper_empty & g_level[level - 1].empty[2 * node];
        assign partial[node] = upper_empty
                             ? g_level[level - 1].partial[2 * node] | COUNT_WIDTH'(1 << (level - 1))
                             : g_level[level - 1].partial[2 * node + 1];
      end
    end
  end

  assign count = g_level[COUNT_WIDTH].partial[0];

endmodule
