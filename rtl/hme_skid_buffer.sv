// Two-entry skid buffer

module hme_skid_buffer #(
  parameter int WIDTH = 64,
  parameter bit RESET_TOP_BIT = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clock;
  logic             skid_clock;

  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | take;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      in_ready <= out_free | ~(skid_valid | take);
    end
  end

  clock_gate u_out_gate (
    .clock(core_clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clock(out_clock)
  );

  clock_gate u_skid_gate (
    .clock(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  // drain the skid entry first
  logic [WIDTH-1:0] out_next;

  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge out_clock) begin
    out_data[WIDTH-2:0] <= out_next[WIDTH-2:0];
  end

  // Reset the top bit where it is a control output, so that it is known
  // from reset on. It then needs the ungated clock and the load enable.
  generate
    if (RESET_TOP_BIT) begin : g_top_reset
      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          out_data[WIDTH-1] <= 1'b0;
        end else if (out_load) begin
          out_data[WIDTH-1] <= out_next[WIDTH-1];
        end
      end
    end else begin : g_top_plain
      always_ff @(posedge out_clock) begin
        out_data[WIDTH-1] <= out_next[WIDTH-1];
      end
    end
  endgenerate

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(skid_valid && take));
    end
  end

endmodule
