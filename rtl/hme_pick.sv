// Round-robin pick

module hme_pick #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] request_above;
  logic [WIDTH-1:0] grant_above;
  logic [WIDTH-1:0] grant_any;
  logic             has_above;

  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    for (int i = 0; i < WIDTH; i++) begin
      below[i] = |(bits & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
    return bits & ~below;
  endfunction

  // find lowest request above the last grant and lowest overall
  assign request_above = request & above_last;
  assign grant_above = lowest(request_above);
  assign grant_any = lowest(request);
  assign has_above = |request_above;
  assign grant = has_above ? grant_above : grant_any;

  // mark contexts after the granted one
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      above_last <= '0;
    end else if (|request) begin
      for (int i = 0; i < WIDTH; i++) begin
        above_last[i] <= |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
      end
    end
  end

  // check single grant
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~request) == '0);
    end
  end

endmodule
