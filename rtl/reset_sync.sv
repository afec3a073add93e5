// Reset synchronizer

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  generate
    if (ASYNC_ASSERT) begin : g_async
      always_ff @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
          stages <= 2'b00;
        end else begin
          stages <= {stages[0], 1'b1};
        end
      end
    end else begin : g_sync
      always_ff @(posedge clock) begin
        stages <= {stages[0], reset_n_in};
      end
    end
  endgenerate

  // bypass the stages in scan test
  assign reset_n_out = test_mode ? reset_n_in : stages[1];

endmodule
