// Two-flop synchronizer

module sync_cell #(
  parameter int WIDTH = 1,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  assign data_out = second_stage;

  generate
    if (ASYNC_RESET) begin : g_reset
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          first_stage <= '0;
          second_stage <= '0;
        end else begin
          first_stage <= data_in;
          second_stage <= first_stage;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clock) begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  endgenerate

endmodule
