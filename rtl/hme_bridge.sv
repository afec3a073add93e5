// Fabric to core bridge

module hme_bridge (
  // fabric side
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        fab_request,
  input  logic        fab_write,
  input  logic [13:0] fab_address,
  input  logic [31:0] fab_write_data,
  input  logic [3:0]  fab_byte_mask,
  output logic        fab_done,
  output logic        fab_error,
  output logic [31:0] fab_read_data,
  output logic        fab_core_reset,

  // core side
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        fab_rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_write_data,
  output logic [3:0]  core_byte_mask,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_byte_mask;
  logic [1:0]  wait_count;
  logic        acknowledge;
  logic [31:0] read_data;

  logic core_running_sync;
  logic acknowledge_sync;
  logic core_down;
  logic request_sync;
  logic fab_running_sync;
  logic request_live;

  // observe the core reset pin and the acknowledge
  sync_cell #(
    .WIDTH(2),
    .ASYNC_RESET(1'b1)
  ) u_fab_sync (
    .clock(fab_clk),
    .reset_n(fab_reset_n),
    .data_in({core_rst_n, acknowledge}),
    .data_out({core_running_sync, acknowledge_sync})
  );

  assign core_down = ~core_running_sync;
  assign fab_core_reset = core_down;

  // finish or refuse the transfer
  // The synchronized reset pin lags the core release by up to three cycles,
  // so a transfer that finds the core in reset waits four cycles before it is
  // refused. One that arrives in the release window is then carried out.
  assign fab_done = request & acknowledge_sync;
  assign fab_error = request ? (~acknowledge_sync & core_down) : (fab_request & core_down & (wait_count == 2'd3));
  assign fab_read_data = read_data;

  // drive the request
  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      request <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      if (request) begin
        if (acknowledge_sync || core_down) begin
          request <= 1'b0;
        end
      end else if (fab_request && !core_down && !acknowledge_sync) begin
        request <= 1'b1;
      end

      if (!fab_request || request) begin
        wait_count <= 2'd0;
      end else if (core_down) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  // hold the request fields while the request is raised
  // The fields carry no reset. A fabric reset clears the request at once,
  // but the core side still sees it for up to three core_clk edges and can
  // capture the fields then, so they must not change under it.
  logic field_clock;

  clock_gate u_field_gate (
    .clock(fab_clk),
    .enable(~request & fab_request),
    .test_enable(scan_en),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    request_write <= fab_write;
    request_address <= fab_address;
    request_write_data <= fab_write_data;
    request_byte_mask <= fab_byte_mask;
  end

  // observe the fabric reset pin and the request
  sync_cell #(
    .WIDTH(2),
    .ASYNC_RESET(1'b0)
  ) u_core_sync (
    .clock(core_clk),
    .reset_n(1'b1),
    .data_in({fab_rst_n, request}),
    .data_out({fab_running_sync, request_sync})
  );

  assign request_live = request_sync & fab_running_sync;
  assign core_request = request_live & ~acknowledge;
  assign core_write = request_write;
  assign core_address = request_address;
  assign core_write_data = request_write_data;
  assign core_byte_mask = request_byte_mask;

  // check that the fields hold while the core sees the request
  always @(request_write, request_address, request_write_data, request_byte_mask) begin
    if (!core_reset) begin
      assert (!core_request);
    end
  end

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      if (!request_live) begin
        acknowledge <= 1'b0;
      end
    end else if (core_request && core_done) begin
      acknowledge <= 1'b1;
    end
  end

  // hold the read data while acknowledged
  logic read_clock;

  clock_gate u_read_gate (
    .clock(core_clk),
    .enable(core_request & core_done),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= core_read_data;
  end

endmodule
