// Transformer hysteresis engine

module hme #(
  parameter int NUM_CONTEXTS = hme_pkg::NUM_CONTEXTS
) (
  // core clock and solver streams
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        step_strobe,
  input  logic        volt_valid,
  input  logic        volt_first,
  input  logic [63:0] volt_data,
  output logic        volt_ready,
  output logic        norton_valid,
  output logic        norton_first,
  output logic [63:0] norton_data,
  input  logic        norton_ready,

  // fabric clock and AHB-Lite
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import hme_pkg::*;

  // synchronize the resets
  logic core_reset_n;
  logic core_reset;
  logic fab_reset_n;

  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_fab_reset (
    .clock(fab_clk),
    .reset_n_in(fab_rst_n),
    .test_mode(test_mode),
    .reset_n_out(fab_reset_n)
  );

  // Tie the scan outputs low. The flow stitches the chains after placement
  // and drives these ports from the last flop of each chain.
  assign scan_out = 8'd0;

  // AHB-Lite slave
  logic        bridge_request;
  logic        bridge_write;
  logic [13:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic [3:0]  bridge_byte_mask;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        fab_core_reset;

  hme_ahb_slave u_ahb (
    .fab_clk(fab_clk),
    .fab_reset_n(fab_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_byte_mask(bridge_byte_mask),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_read_data(bridge_read_data),
    .core_in_reset(fab_core_reset)
  );

  // clock crossing
  logic        host_access;
  logic        host_access_write;
  logic [13:0] host_access_address;
  logic [31:0] host_access_write_data;
  logic [3:0]  host_access_byte_mask;
  logic        host_access_done;
  logic [31:0] host_access_read_data;

  hme_bridge u_bridge (
    .fab_clk(fab_clk),
    .fab_reset_n(fab_reset_n),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .fab_request(bridge_request),
    .fab_write(bridge_write),
    .fab_address(bridge_address),
    .fab_write_data(bridge_write_data),
    .fab_byte_mask(bridge_byte_mask),
    .fab_done(bridge_done),
    .fab_error(bridge_error),
    .fab_read_data(bridge_read_data),
    .fab_core_reset(fab_core_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .fab_rst_n(fab_rst_n),
    .core_request(host_access),
    .core_write(host_access_write),
    .core_address(host_access_address),
    .core_write_data(host_access_write_data),
    .core_byte_mask(host_access_byte_mask),
    .core_done(host_access_done),
    .core_read_data(host_access_read_data)
  );

  // host registers
  logic        busy;
  logic        streaming;
  logic        overrun;
  logic [15:0] overrun_count;
  logic [31:0] step_count;
  logic [31:0] last_cycles;
  logic        state_bank;
  logic        norton_bank;
  logic        enable;
  logic [2:0]  cores_m1;
  logic [31:0] half_dt;
  logic        overrun_clear;

  logic        host_write;
  logic [3:0]  host_select;
  logic [7:0]  host_address;
  logic [63:0] host_write_data;
  logic [63:0] host_write_mask;
  logic        sequencer_host_request;
  logic        sequencer_host_done;
  logic [63:0] sequencer_host_read_data;
  logic        coupling_host_request;
  logic        coupling_host_done;
  logic [63:0] coupling_host_read_data;
  logic        exp_host_request;
  logic        exp_host_done;
  logic [63:0] exp_host_read_data;
  logic        divide_host_request;
  logic        divide_host_done;
  logic [63:0] divide_host_read_data;

  hme_host_regs u_host (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request(host_access),
    .request_write(host_access_write),
    .request_address(host_access_address),
    .request_write_data(host_access_write_data),
    .request_byte_mask(host_access_byte_mask),
    .request_done(host_access_done),
    .request_read_data(host_access_read_data),
    .busy(busy),
    .streaming(streaming),
    .overrun(overrun),
    .overrun_count(overrun_count),
    .step_count(step_count),
    .last_cycles(last_cycles),
    .state_bank(state_bank),
    .norton_bank(norton_bank),
    .enable(enable),
    .cores_m1(cores_m1),
    .half_dt(half_dt),
    .overrun_clear(overrun_clear),
    .host_write(host_write),
    .host_select(host_select),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_write_mask(host_write_mask),
    .sequencer_host_request(sequencer_host_request),
    .sequencer_host_done(sequencer_host_done),
    .sequencer_host_read_data(sequencer_host_read_data),
    .coupling_host_request(coupling_host_request),
    .coupling_host_done(coupling_host_done),
    .coupling_host_read_data(coupling_host_read_data),
    .exp_host_request(exp_host_request),
    .exp_host_done(exp_host_done),
    .exp_host_read_data(exp_host_read_data),
    .divide_host_request(divide_host_request),
    .divide_host_done(divide_host_done),
    .divide_host_read_data(divide_host_read_data)
  );

  // solver port
  logic        step_start;
  logic [3:0]  step_cores;
  logic [31:0] step_half_dt;
  logic        limbs_done;
  logic        sums_done;
  logic [3:0]  cores_complete;
  logic        volt_beat_valid;
  logic [63:0] volt_beat_data;
  logic        volt_beat_ready;
  logic        norton_read_request;
  logic [5:0]  norton_read_winding;
  logic        norton_read_done;
  logic [63:0] norton_read_data;

  hme_solver_port u_port (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .step_strobe(step_strobe),
    .volt_valid(volt_valid),
    .volt_first(volt_first),
    .volt_data(volt_data),
    .volt_ready(volt_ready),
    .norton_valid(norton_valid),
    .norton_first(norton_first),
    .norton_data(norton_data),
    .norton_ready(norton_ready),
    .enable(enable),
    .cores_m1(cores_m1),
    .half_dt(half_dt),
    .overrun_clear(overrun_clear),
    .busy(busy),
    .streaming(streaming),
    .overrun(overrun),
    .overrun_count(overrun_count),
    .step_count(step_count),
    .last_cycles(last_cycles),
    .step_start(step_start),
    .step_cores(step_cores),
    .step_half_dt(step_half_dt),
    .state_bank(state_bank),
    .norton_bank(norton_bank),
    .limbs_done(limbs_done),
    .sums_done(sums_done),
    .cores_complete(cores_complete),
    .volt_beat_valid(volt_beat_valid),
    .volt_beat_data(volt_beat_data),
    .volt_beat_ready(volt_beat_ready),
    .norton_read_request(norton_read_request),
    .norton_read_winding(norton_read_winding),
    .norton_read_done(norton_read_done),
    .norton_read_data(norton_read_data)
  );

  // coupling unit
  logic        flux_valid;
  logic [4:0]  flux_limb;
  logic [31:0] flux_value;
  logic        flux_ready;
  logic        retire_valid;
  logic [4:0]  retire_limb;
  logic [31:0] retire_g;
  logic [31:0] retire_j;
  logic        retire_ready;

  hme_coupling u_coupling (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .step_start(step_start),
    .step_cores(step_cores),
    .step_half_dt(step_half_dt),
    .state_bank(state_bank),
    .norton_bank(norton_bank),
    .volt_beat_valid(volt_beat_valid),
    .volt_beat_data(volt_beat_data),
    .volt_beat_ready(volt_beat_ready),
    .flux_valid(flux_valid),
    .flux_limb(flux_limb),
    .flux_value(flux_value),
    .flux_ready(flux_ready),
    .retire_valid(retire_valid),
    .retire_limb(retire_limb),
    .retire_g(retire_g),
    .retire_j(retire_j),
    .retire_ready(retire_ready),
    .norton_read_request(norton_read_request),
    .norton_read_winding(norton_read_winding),
    .norton_read_done(norton_read_done),
    .norton_read_data(norton_read_data),
    .cores_complete(cores_complete),
    .sums_done(sums_done),
    .host_request(coupling_host_request),
    .host_write(host_write),
    .host_select(host_select),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_write_mask(host_write_mask),
    .host_done(coupling_host_done),
    .host_read_data(coupling_host_read_data)
  );

  // limb sequencer
  logic                        fma_valid;
  logic [31:0]                 fma_a;
  logic [31:0]                 fma_b;
  logic [31:0]                 fma_c;
  logic [SEQ_TAG-1:0]          fma_tag;
  logic                        fma_out_valid;
  logic [31:0]                 fma_out_result;
  logic [SEQ_TAG-1:0]          fma_out_tag;
  logic                        exp_out_valid;
  logic [31:0]                 exp_out_result;
  logic [RESULT_TAG_WIDTH-1:0] exp_out_tag;
  logic                        div_out_valid;
  logic [31:0]                 div_out_result;
  logic [RESULT_TAG_WIDTH-1:0] div_out_tag;

  hme_sequencer #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_sequencer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .step_start(step_start),
    .step_limbs({step_cores, 2'b00}),
    .state_bank(state_bank),
    .flux_valid(flux_valid),
    .flux_limb(flux_limb),
    .flux_value(flux_value),
    .flux_ready(flux_ready),
    .fma_valid(fma_valid),
    .fma_a(fma_a),
    .fma_b(fma_b),
    .fma_c(fma_c),
    .fma_tag(fma_tag),
    .fma_out_valid(fma_out_valid),
    .fma_out_result(fma_out_result),
    .fma_out_tag(fma_out_tag),
    .exp_out_valid(exp_out_valid),
    .exp_out_result(exp_out_result),
    .exp_out_tag(exp_out_tag),
    .div_out_valid(div_out_valid),
    .div_out_result(div_out_result),
    .div_out_tag(div_out_tag),
    .retire_valid(retire_valid),
    .retire_limb(retire_limb),
    .retire_g(retire_g),
    .retire_j(retire_j),
    .retire_ready(retire_ready),
    .limbs_done(limbs_done),
    .host_request(sequencer_host_request),
    .host_write(host_write),
    .host_select(host_select),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_write_mask(host_write_mask),
    .host_done(sequencer_host_done),
    .host_read_data(sequencer_host_read_data)
  );

  // sequencer multiply-add lane
  hme_fma #(
    .TAG_WIDTH(SEQ_TAG)
  ) u_fma (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(fma_valid),
    .in_a(fma_a),
    .in_b(fma_b),
    .in_c(fma_c),
    .in_tag(fma_tag),
    .out_valid(fma_out_valid),
    .out_result(fma_out_result),
    .out_tag(fma_out_tag)
  );

  // chain the exponential and the divide behind the multiply-add
  logic [1:0] fma_out_kind;

  assign fma_out_kind = fma_out_tag[TAG_KIND_LSB +: 2];

  hme_exp #(
    .TAG_WIDTH(RESULT_TAG_WIDTH)
  ) u_exp (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(fma_out_valid & (fma_out_kind == hme_pkg::KIND_EXP)),
    .in_x(fma_out_result),
    .in_tag(fma_out_tag[RESULT_TAG_WIDTH-1:0]),
    .out_valid(exp_out_valid),
    .out_result(exp_out_result),
    .out_tag(exp_out_tag),
    .host_request(exp_host_request),
    .host_write(host_write),
    .host_select(host_select),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_write_mask(host_write_mask),
    .host_done(exp_host_done),
    .host_read_data(exp_host_read_data)
  );

  hme_divide #(
    .TAG_WIDTH(RESULT_TAG_WIDTH)
  ) u_divide (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(fma_out_valid & (fma_out_kind == hme_pkg::KIND_DIVIDE)),
    .in_divisor(fma_out_result),
    .in_dividend(fma_out_tag[TAG_DIVIDEND_LSB +: 32]),
    .in_tag(fma_out_tag[RESULT_TAG_WIDTH-1:0]),
    .out_valid(div_out_valid),
    .out_result(div_out_result),
    .out_tag(div_out_tag),
    .host_request(divide_host_request),
    .host_write(host_write),
    .host_select(host_select),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_write_mask(host_write_mask),
    .host_done(divide_host_done),
    .host_read_data(divide_host_read_data)
  );

endmodule
