// Arowana-HME testbench

`timescale 1ns / 1ps

module hme_tb;
  import hme_reference_pkg::*;

  // Register and region addresses
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] FAB_STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0010;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0014;
  localparam logic [15:0] OVERRUN_COUNT_ADDRESS = 16'h0018;
  localparam logic [15:0] STEP_COUNT_ADDRESS = 16'h001C;
  localparam logic [15:0] HALF_DT_ADDRESS = 16'h0020;
  localparam logic [15:0] LAST_CYCLES_ADDRESS = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h484D_4531;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0070;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  localparam int STEP_CYCLES = 1400;
  localparam logic [31:0] ABSENT = 32'hA5A5_5A5A;
  localparam int DEADLINE_CYCLES = 1350;

  // Clocks, resets and ports
  real core_period = 7.142;
  real fab_period = 14.285;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;

  logic step_strobe = 0;
  logic volt_valid = 0;
  logic volt_first = 0;
  logic [63:0] volt_data = '0;
  logic volt_ready;
  logic norton_valid;
  logic norton_first;
  logic [63:0] norton_data;
  logic norton_ready = 0;

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hme dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .step_strobe(step_strobe),
    .volt_valid(volt_valid),
    .volt_first(volt_first),
    .volt_data(volt_data),
    .volt_ready(volt_ready),
    .norton_valid(norton_valid),
    .norton_first(norton_first),
    .norton_data(norton_data),
    .norton_ready(norton_ready),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "workload";
  string case_root = "tests/cases";
  string fault_name = "";
  int seed = 1;
  int error_count = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // Case files
  logic [31:0] file_exp_table [256];
  logic [31:0] file_recip_table [256];
  logic [31:0] file_params [384];
  logic [31:0] file_coupling [256];
  logic [31:0] file_limb_state [128];
  logic [31:0] file_winding_state [128];
  logic [31:0] file_config [3];
  logic [31:0] file_volt [16 * 64];
  logic [31:0] file_norton [16 * 128];
  logic [31:0] file_limb_final [128];
  logic [31:0] file_winding_final [128];
  int case_cores = 8;
  logic [31:0] case_half_dt = '0;
  int case_steps = 0;
  bit compare_files = 0;

  // Register shadows
  logic model_enable = 0;
  int model_cores = 8;
  logic [31:0] model_half_dt = '0;
  int model_state_bank = 0;
  int model_norton_bank = 0;
  int reset_state_bank = -1;
  int reset_norton_bank = -1;
  int expected_steps = 0;
  int expected_overruns = 0;

  // Error reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR [%0t ns, core cycle %0d] %s", $time / 1000, core_cycle, message);
    if (error_count == 60)
      $display("ERROR further messages suppressed");
  endtask

  function automatic string now();
    return $sformatf("[%0.1f us]", $realtime / 1000.0);
  endfunction

  // Clock generation
  initial begin
    real fab_phase;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    if ($value$plusargs("fab_period_ns=%f", fab_period))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    fab_phase = $urandom_range(13000, 500) / 1000.0;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fab_phase);
        forever begin
          #(fab_period / 2.0);
          fab_clk = ~fab_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // AHB bus with one other slave
  // The other slave is always ready, so ahb_hready is high in its data phases whatever the
  // hreadyout of the engine shows.
  // The interconnect normally shares fab_rst_n. With bus_shares_reset clear it
  // stays in the engine's data phase through a fabric reset.
  logic dut_data_phase = 0;
  bit bus_shares_reset = 1;
  assign ahb_hready = dut_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n && bus_shares_reset)
      dut_data_phase <= 0;
    else if (ahb_hready)
      dut_data_phase <= ahb_hsel;

  // Core reset observation
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int fab_high_edges = 1000;
  bit streams_checked = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge fab_clk)
    if (!fab_rst_n)
      fab_high_edges <= 0;
    else if (fab_high_edges < 1000)
      fab_high_edges <= fab_high_edges + 1;

  // Fabric edge of the last FAB_STATUS address phase
  int fab_status_edge = 0;

  always @(posedge fab_clk)
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_haddr == FAB_STATUS_ADDRESS)
      fab_status_edge <= fab_high_edges + 1;

  // Ports stay quiet in reset and in the release window
  always @(posedge core_clk)
    if (streams_checked) begin
      if ((!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 2 && !test_mode)) begin
        if (norton_valid !== 1'b0)
          fail($sformatf("norton_valid is %b in core reset or its release window", norton_valid));
        if (volt_ready !== 1'b0)
          fail($sformatf("volt_ready is %b in core reset or its release window", volt_ready));
      end
    end

  // Voltage driver
  typedef struct packed {
    logic first;
    logic [63:0] data;
  } volt_beat_t;

  volt_beat_t volt_queue [$];
  bit volt_pause = 0;
  int volt_gap_percent = 0;
  int volt_accepted = 0;
  longint volt_ready_low_cycles = 0;

  always @(posedge core_clk) begin
    if (volt_valid && volt_ready)
      volt_accepted <= volt_accepted + 1;
    if (volt_valid && core_rst_n && !volt_ready)
      volt_ready_low_cycles <= volt_ready_low_cycles + 1;
    if (!(volt_valid && !volt_ready)) begin
      if (volt_queue.size() > 0 && !volt_pause && $urandom_range(99, 0) >= volt_gap_percent) begin
        volt_beat_t beat;
        beat = volt_queue.pop_front();
        volt_valid <= 1;
        volt_first <= beat.first;
        volt_data <= beat.data;
      end else begin
        volt_valid <= 0;
        volt_first <= 0;
        volt_data <= {$urandom, $urandom};
      end
    end
  end

  // Note a marked beat taken in the cycle of a strobe
  bit first_beat_at_strobe = 0;

  always @(posedge core_clk)
    if (step_strobe && volt_valid && volt_first && volt_ready)
      first_beat_at_strobe <= 1;

  // Norton ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_ALWAYS;

  always @(posedge core_clk)
    case (ready_mode)
      READY_ALWAYS: norton_ready <= 1;
      READY_TOGGLE: norton_ready <= ~norton_ready;
      READY_RANDOM: norton_ready <= 1'($urandom_range(1, 0));
      default: norton_ready <= 0;
    endcase

  // Step records and expected Norton beats
  typedef struct {
    int number;
    int cores;
    longint strobe_cycle;
    int received;
    longint core_done [8];
    longint last_cycle;
    int norton_bank;
    int file_step;
    bit finished;
  } step_record_t;

  typedef struct {
    int step;
    int beat;
    logic [63:0] data;
  } norton_beat_t;

  step_record_t step_records [$];
  norton_beat_t norton_expected [$];
  int step_number = 0;
  int last_finished_step = -1;
  longint worst_norton_cycles = 0;
  int fewest_limbs_in_time = 32;
  int timed_steps = 0;
  int norton_beats_checked = 0;
  bit norton_was_waiting = 0;
  logic norton_held_first;
  logic [63:0] norton_held_data;

  function automatic int record_index(int number);
    foreach (step_records[index])
      if (step_records[index].number == number)
        return index;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    if (streams_checked && core_rst_n && core_high_edges > 4) begin

      // Check the held beat
      if (norton_was_waiting) begin
        if (norton_valid !== 1'b1)
          fail("norton_valid dropped before the beat was accepted");
        else if (norton_data !== norton_held_data || norton_first !== norton_held_first)
          fail($sformatf("Norton beat changed while waiting: %h -> %h", norton_held_data, norton_data));
      end

      // Compare an accepted beat
      if (norton_valid === 1'b1 && norton_ready) begin
        if (norton_expected.size() == 0) begin
          fail($sformatf("unexpected Norton beat %h first %b", norton_data, norton_first));
        end else begin
          norton_beat_t expected;
          int index;
          expected = norton_expected.pop_front();
          norton_beats_checked++;
          if (norton_data !== expected.data || norton_first !== (expected.beat == 0))
            fail($sformatf("step %0d Norton beat %0d: got %h first %b, expected %h first %b",
                           expected.step, expected.beat, norton_data, norton_first, expected.data,
                           expected.beat == 0));
          index = record_index(expected.step);
          if (index >= 0) begin
            step_records[index].received++;
            if (expected.beat % 8 == 7)
              step_records[index].core_done[expected.beat / 8] = core_cycle - step_records[index].strobe_cycle;
            if (step_records[index].received == 8 * step_records[index].cores) begin
              step_records[index].finished = 1;
              step_records[index].last_cycle = core_cycle - step_records[index].strobe_cycle;
              model_norton_bank = 1 - step_records[index].norton_bank;
              last_finished_step = expected.step;
            end
          end
        end
      end
    end
    norton_was_waiting <= norton_valid === 1'b1 && !norton_ready && core_rst_n;
    norton_held_data <= norton_data;
    norton_held_first <= norton_first;
  end

  //--------------------------------------------------------------------------
  // AHB master
  //--------------------------------------------------------------------------

  int ahb_most_waits = 0;

  task automatic ahb_drive_idle();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
  endtask

  // Drive and sample the bus at the falling edge
  // A task resumed by a rising edge can see some flops before and some after that edge, so the
  // master works half a cycle away from it. Values seen at a falling edge are the ones that the
  // next rising edge takes.
  // One process at a time owns the master
  bit ahb_owned = 0;

  task automatic ahb_lock();
    while (ahb_owned)
      @(posedge fab_clk);
    ahb_owned = 1;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output int result,
                              output int waits);
    ahb_lock();
    ahb_single(write, address, size, data, read_data, result, waits);
    ahb_owned = 0;
  endtask

  task automatic ahb_single(input logic write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output int result,
                            output int waits);
    bit error_seen, ready, response;
    logic [31:0] sampled;
    waits = 0;
    error_seen = 0;
    read_data = 'x;
    if (!fab_rst_n) begin
      result = ABORTED;
      return;
    end

    // Address phase
    // A fabric reset can fall before this edge. The bus then stays idle, as
    // AHB-Lite asks of the master while fab_rst_n is low.
    @(negedge fab_clk);
    if (!fab_rst_n) begin
      result = ABORTED;
      return;
    end
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      ready = ahb_hready;
      @(negedge fab_clk);
      if (!fab_rst_n) begin
        result = ABORTED;
        return;
      end
    end while (!ready);

    // Data phase
    ahb_drive_idle();
    if (write)
      ahb_hwdata <= data;
    forever begin
      ready = ahb_hready;
      response = ahb_hresp;
      sampled = ahb_hrdata;
      @(negedge fab_clk);
      if (!fab_rst_n) begin
        result = ABORTED;
        return;
      end
      if (ready)
        break;
      if (response)
        error_seen = 1;
      else if (error_seen)
        fail($sformatf("AHB %h: hresp fell before the ERROR completed", address));
      waits++;
      if (waits > 3000) begin
        fail($sformatf("AHB %s %h never completed", write ? "write" : "read", address));
        result = TIMEOUT;
        return;
      end
    end
    read_data = sampled;
    if (response) begin
      result = ERROR;
      if (!error_seen)
        fail($sformatf("AHB %h: ERROR took one cycle", address));
    end else begin
      result = OKAY;
      if (error_seen)
        fail($sformatf("AHB %h: hresp high in a wait state of an OKAY response", address));
    end
    if (waits > ahb_most_waits)
      ahb_most_waits = waits;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result, waits;
    ahb_transfer(1, address, 3'd2, data, unused, result, waits);
    if (result != OKAY)
      fail($sformatf("AHB write %h = %h: response %0d", address, data, result));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    int result, waits;
    ahb_transfer(0, address, 3'd2, 32'd0, data, result, waits);
    if (result != OKAY)
      fail($sformatf("AHB read %h: response %0d", address, result));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h: read %h, expected %h", what, address, data, expected));
  endtask

  task automatic ahb_expect_error(input logic write, input logic [15:0] address, input logic [2:0] size,
                                  input string what);
    logic [31:0] data;
    int result, waits;
    ahb_transfer(write, address, size, 32'hDEAD_BEEF, data, result, waits);
    if (result != ERROR)
      fail($sformatf("%s (%s %h size %0d): response %0d, expected ERROR", what, write ? "write" : "read",
                     address, size, result));
  endtask

  // Pipelined transfers, one address phase in every cycle
  logic [15:0] burst_address [$];
  logic [31:0] burst_data [$];
  logic [31:0] burst_read [$];
  int burst_errors = 0;

  task automatic ahb_burst(input logic write);
    ahb_lock();
    ahb_pipeline(write);
    ahb_owned = 0;
    burst_address.delete();
    burst_data.delete();
  endtask

  task automatic ahb_pipeline(input logic write);
    int count, data_index, address_index, guard;
    bit ready, response;
    logic [31:0] sampled;
    count = burst_address.size();
    burst_read.delete();
    burst_errors = 0;
    if (count == 0)
      return;
    data_index = -1;
    address_index = 0;
    @(negedge fab_clk);
    ahb_hsel <= 1;
    ahb_haddr <= burst_address[0];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    guard = 0;
    forever begin
      ready = ahb_hready;
      response = ahb_hresp;
      sampled = ahb_hrdata;
      @(negedge fab_clk);
      if (!fab_rst_n) begin
        fail("burst cut by fabric reset");
        return;
      end
      if (!ready) begin
        guard++;
        if (guard > 3000) begin
          fail($sformatf("burst transfer %0d never completed", data_index));
          ahb_drive_idle();
          return;
        end
        continue;
      end
      guard = 0;
      if (data_index >= 0) begin
        burst_read.push_back(sampled);
        if (response) begin
          burst_errors++;
          fail($sformatf("burst %s %h: ERROR", write ? "write" : "read", burst_address[data_index]));
        end
      end
      data_index = address_index;
      if (data_index < 0)
        break;
      if (write)
        ahb_hwdata <= burst_data[data_index];
      address_index = data_index + 1 < count ? data_index + 1 : -1;
      if (address_index >= 0)
        ahb_haddr <= burst_address[address_index];
      else
        ahb_drive_idle();
    end
  endtask

  //--------------------------------------------------------------------------
  // Memory map
  //--------------------------------------------------------------------------

  function automatic logic [15:0] param_address(int limb, int slot);
    return 16'(16'h1400 + 16'h200 * (slot / 4) + 16 * limb + 4 * (slot % 4));
  endfunction

  function automatic logic [15:0] coupling_address(int limb, int position);
    return 16'(16'h1A00 + 16'h200 * (position / 4) + 16 * limb + 4 * (position % 4));
  endfunction

  function automatic logic [15:0] limb_address(int limb, int field);
    return 16'(16'h1000 + 16 * limb + 4 * field);
  endfunction

  function automatic logic [15:0] winding_address(int winding, int field);
    return 16'(16'h1200 + 8 * winding + 4 * field);
  endfunction

  function automatic logic [15:0] norton_address(int winding, int field);
    return 16'(16'h1E00 + 8 * winding + 4 * field);
  endfunction

  function automatic logic [15:0] exp_address(int index);
    return 16'(16'h2000 + 4 * index);
  endfunction

  function automatic logic [15:0] recip_address(int index);
    return 16'(16'h2400 + 4 * index);
  endfunction

  //--------------------------------------------------------------------------
  // Case loading and readback
  //--------------------------------------------------------------------------

  task automatic read_case(input string name);
    string path;
    path = {case_root, "/", name, "/"};
    foreach (file_config[index])
      file_config[index] = ABSENT;
    foreach (file_volt[index])
      file_volt[index] = ABSENT;
    foreach (file_norton[index])
      file_norton[index] = ABSENT;
    file_params[383] = ABSENT;
    file_exp_table[255] = ABSENT;
    file_limb_final[127] = ABSENT;
    $readmemh({path, "exp_table.hex"}, file_exp_table);
    $readmemh({path, "recip_table.hex"}, file_recip_table);
    $readmemh({path, "params.hex"}, file_params);
    $readmemh({path, "coupling.hex"}, file_coupling);
    $readmemh({path, "limb_state.hex"}, file_limb_state);
    $readmemh({path, "winding_state.hex"}, file_winding_state);
    $readmemh({path, "config.hex"}, file_config);
    $readmemh({path, "volt.hex"}, file_volt);
    $readmemh({path, "norton.hex"}, file_norton);
    $readmemh({path, "limb_state_final.hex"}, file_limb_final);
    $readmemh({path, "winding_state_final.hex"}, file_winding_final);
    if (file_config[0] === ABSENT || file_config[2] === ABSENT || file_params[383] === ABSENT ||
        file_exp_table[255] === ABSENT || file_limb_final[127] === ABSENT) begin
      fail({"case files missing or short in ", path});
      case_cores = 1;
      case_steps = 0;
      return;
    end
    case_cores = int'(file_config[0]);
    case_half_dt = file_config[1];
    case_steps = int'(file_config[2]);
    if (case_cores < 1 || case_cores > 8 || case_steps < 1 || case_steps > 16) begin
      fail($sformatf("case %s: config %0d cores, %0d steps out of range", name, case_cores, case_steps));
      case_cores = 1;
      case_steps = 0;
    end
    $display("%s case %s: %0d cores, half_dt %h, %0d steps", now(), name, case_cores, case_half_dt, case_steps);
  endtask

  // Write every host memory from the case files
  // Table entries that the engine already holds are not written again.
  bit tables_written = 0;

  task automatic load_memories();
    for (int index = 0; index < 256; index++)
      if (!tables_written || exp_table[index] !== file_exp_table[index]) begin
        burst_address.push_back(exp_address(index));
        burst_data.push_back(file_exp_table[index]);
        exp_table[index] = file_exp_table[index];
      end
    for (int index = 0; index < 256; index++)
      if (!tables_written || recip_table[index] !== file_recip_table[index][15:0]) begin
        burst_address.push_back(recip_address(index));
        burst_data.push_back({16'd0, file_recip_table[index][15:0]});
        recip_table[index] = file_recip_table[index][15:0];
      end
    ahb_burst(1);
    tables_written = 1;
    for (int limb = 0; limb < 32; limb++)
      for (int slot = 0; slot < 12; slot++) begin
        burst_address.push_back(param_address(limb, slot));
        burst_data.push_back(file_params[12 * limb + slot]);
        params[limb][slot] = file_params[12 * limb + slot];
      end
    for (int limb = 0; limb < 32; limb++)
      for (int position = 0; position < 8; position++) begin
        burst_address.push_back(coupling_address(limb, position));
        burst_data.push_back(file_coupling[8 * limb + position]);
        coupling[limb][position] = file_coupling[8 * limb + position];
      end
    ahb_burst(1);
    load_state();
    $display("%s memories loaded", now());
  endtask

  // Write the initial state into the bank the next step reads
  task automatic load_state();
    for (int limb = 0; limb < 32; limb++)
      for (int field = 0; field < 4; field++) begin
        burst_address.push_back(limb_address(limb, field));
        burst_data.push_back(file_limb_state[4 * limb + field]);
        limb_state[model_state_bank][limb][field] = file_limb_state[4 * limb + field];
      end
    for (int winding = 0; winding < 64; winding++)
      for (int field = 0; field < 2; field++) begin
        burst_address.push_back(winding_address(winding, field));
        burst_data.push_back(file_winding_state[2 * winding + field]);
        winding_state[model_state_bank][winding][field] = file_winding_state[2 * winding + field];
      end
    ahb_burst(1);
    for (int item = 0; item < 32; item++)
      limb_known[model_state_bank][item] = 1;
    for (int item = 0; item < 64; item++)
      winding_known[model_state_bank][item] = 1;
  endtask

  // Read back the host-loaded memories
  task automatic check_loaded_memories(input string when);
    int mismatches;
    logic [31:0] expected [$];
    mismatches = 0;
    for (int limb = 0; limb < 32; limb++)
      for (int slot = 0; slot < 12; slot++) begin
        burst_address.push_back(param_address(limb, slot));
        expected.push_back(params[limb][slot]);
      end
    for (int limb = 0; limb < 32; limb++)
      for (int position = 0; position < 8; position++) begin
        burst_address.push_back(coupling_address(limb, position));
        expected.push_back(coupling[limb][position]);
      end
    for (int index = 0; index < 256; index++) begin
      burst_address.push_back(exp_address(index));
      expected.push_back(exp_table[index]);
    end
    for (int index = 0; index < 256; index++) begin
      burst_address.push_back(recip_address(index));
      expected.push_back({16'd0, recip_table[index]});
    end
    ahb_burst(0);
    foreach (expected[index])
      if (index >= burst_read.size() || burst_read[index] !== expected[index]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: host memory word %0d reads %h, expected %h", when, index,
                         index < burst_read.size() ? burst_read[index] : 32'hx, expected[index]));
      end
    if (mismatches > 4)
      fail($sformatf("%s: %0d host memory words differ", when, mismatches));
    $display("%s %s: %0d host-loaded words read back, %0d differ", now(), when, expected.size(), mismatches);
  endtask

  // Read back the known words of the state bank the next step reads
  task automatic check_state(input string when, input bit against_files);
    int mismatches;
    logic [31:0] expected [$];
    int word_index [$];
    mismatches = 0;
    for (int limb = 0; limb < 32; limb++)
      if (against_files ? limb < 4 * case_cores : limb_known[model_state_bank][limb])
        for (int field = 0; field < 4; field++) begin
          burst_address.push_back(limb_address(limb, field));
          expected.push_back(against_files ? file_limb_final[4 * limb + field] : limb_state[model_state_bank][limb][field]);
          word_index.push_back(4 * limb + field);
        end
    for (int winding = 0; winding < 64; winding++)
      if (against_files ? winding < 8 * case_cores : winding_known[model_state_bank][winding])
        for (int field = 0; field < 2; field++) begin
          burst_address.push_back(winding_address(winding, field));
          expected.push_back(against_files ? file_winding_final[2 * winding + field] : winding_state[model_state_bank][winding][field]);
          word_index.push_back(128 + 2 * winding + field);
        end
    ahb_burst(0);
    foreach (expected[index])
      if (index >= burst_read.size() || burst_read[index] !== expected[index]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: state word %0d (%s %0d) reads %h, expected %h", when, word_index[index],
                         word_index[index] < 128 ? "limb" : "winding",
                         word_index[index] < 128 ? word_index[index] / 4 : (word_index[index] - 128) / 2,
                         index < burst_read.size() ? burst_read[index] : 32'hx, expected[index]));
      end
    if (mismatches > 4)
      fail($sformatf("%s: %0d state words differ", when, mismatches));
    $display("%s %s: %0d state words read back, %0d differ", now(), when, expected.size(), mismatches);
  endtask

  //--------------------------------------------------------------------------
  // Steps
  //--------------------------------------------------------------------------

  // Set CTRL and HALF_DT
  task automatic configure(input int cores, input logic [31:0] half_dt, input bit enable);
    ahb_write(HALF_DT_ADDRESS, half_dt);
    ahb_write(CTRL_ADDRESS, {25'd0, 3'(cores - 1), 3'd0, enable});
    model_cores = cores;
    model_half_dt = half_dt;
    model_enable = enable;
  endtask

  // Queue the voltage beats of one step
  task automatic queue_volt_range(input logic [31:0] volt [64], input int from, input int to, input int marked_beat);
    volt_beat_t beat;
    for (int index = from; index < to; index++) begin
      beat.first = index == 0 || index == marked_beat;
      beat.data = {volt[2 * index + 1], volt[2 * index]};
      volt_queue.push_back(beat);
    end
  endtask

  task automatic queue_volts(input logic [31:0] volt [64], input int cores, input int marked_beat);
    queue_volt_range(volt, 0, 4 * cores, marked_beat);
  endtask

  task automatic queue_stale_beats(input int count, input bit first);
    volt_beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.first = first;
      beat.data = {$urandom, $urandom};
      volt_queue.push_back(beat);
    end
  endtask

  function automatic void file_voltages(int step, output logic [31:0] volt [64]);
    for (int winding = 0; winding < 64; winding++)
      volt[winding] = file_volt[64 * (step % case_steps) + winding];
  endfunction

  // Reference steps run in one process so the model is built once
  logic [31:0] model_volt [64];
  bit model_pending = 0;

  initial
    forever begin
      wait (model_pending);
      run_step(model_cores, model_half_dt, model_volt, model_state_bank, model_norton_bank);
      model_pending = 0;
    end

  // Model an accepted step and queue its expected beats
  task automatic expect_step(input logic [31:0] volt [64], input int file_step);
    step_record_t record;
    norton_beat_t beat;
    int reference_mismatches;
    for (int limb = 0; limb < 4 * model_cores; limb++)
      if (!limb_known[model_state_bank][limb] || !winding_known[model_state_bank][2 * limb])
        fail($sformatf("bench: step %0d starts from unknown state (limb %0d)", step_number, limb));
    model_volt = volt;
    model_pending = 1;
    wait (!model_pending);
    record.number = step_number;
    record.cores = model_cores;
    record.strobe_cycle = core_cycle;
    record.received = 0;
    record.core_done = '{default: -1};
    record.last_cycle = -1;
    record.norton_bank = model_norton_bank;
    record.file_step = file_step;
    record.finished = 0;
    step_records.push_back(record);
    reference_mismatches = 0;
    for (int index = 0; index < 8 * model_cores; index++) begin
      beat.step = step_number;
      beat.beat = index;
      beat.data = {step_norton[index][1], step_norton[index][0]};
      if (file_step >= 0) begin
        logic [63:0] from_file;
        from_file = {file_norton[128 * file_step + 2 * index + 1], file_norton[128 * file_step + 2 * index]};
        if (from_file !== beat.data)
          reference_mismatches++;
        beat.data = from_file;
      end
      norton_expected.push_back(beat);
    end
    if (reference_mismatches != 0)
      fail($sformatf("bench reference differs from the model file in %0d words of step %0d", reference_mismatches,
                     file_step));
    model_state_bank = 1 - model_state_bank;
    expected_steps++;
    step_number++;
  endtask

  // Pulse the strobe with a known outcome
  localparam int ACCEPTED = 0;
  localparam int OVERRUN = 1;
  localparam int IGNORED = 2;

  // The strobe changes at falling edges, away from the edge that samples it.
  task automatic strobe(input logic [31:0] volt [64], input int file_step, input int outcome);
    @(negedge core_clk);
    step_strobe <= 1;
    if (outcome == ACCEPTED)
      expect_step(volt, file_step);
    if (outcome == OVERRUN)
      expected_overruns++;
    @(negedge core_clk);
    step_strobe <= 0;
    if (outcome == ACCEPTED)
      step_records[$].strobe_cycle = core_cycle - 1;
  endtask

  // Queue the beats one edge ahead of the strobe, so that the driver presents beat 0 in the
  // strobe's own cycle
  task automatic strobe_with_beats(input logic [31:0] volt [64]);
    @(negedge core_clk);
    queue_volts(volt, model_cores, -1);
    strobe(volt, -1, ACCEPTED);
  endtask

  // Run one step from the case files with its voltages
  task automatic run_file_step(input int step, input int outcome);
    logic [31:0] volt [64];
    file_voltages(step, volt);
    strobe(volt, compare_files && outcome == ACCEPTED && step < case_steps ? step : -1, outcome);
    queue_volts(volt, model_cores, -1);
  endtask

  // Wait until every expected beat has arrived
  task automatic wait_beats(input int limit);
    int cycles;
    cycles = 0;
    while (norton_expected.size() != 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (norton_expected.size() != 0)
      fail($sformatf("%0d Norton beats missing after %0d cycles", norton_expected.size(), limit));
    repeat (4) @(posedge core_clk);
  endtask

  // Compare the counters with the model
  task automatic check_counters(input string when);
    logic [31:0] data;
    ahb_read(STEP_COUNT_ADDRESS, data);
    if (data !== expected_steps)
      fail($sformatf("%s: STEP_COUNT %0d, expected %0d", when, data, expected_steps));
    ahb_read(OVERRUN_COUNT_ADDRESS, data);
    if (data !== expected_overruns)
      fail($sformatf("%s: OVERRUN_COUNT %0d, expected %0d", when, data, expected_overruns));
    ahb_read(STATUS_ADDRESS, data);
    if (data[2] !== (expected_overruns != 0))
      fail($sformatf("%s: STATUS.OVERRUN %b, expected %b", when, data[2], expected_overruns != 0));
  endtask

  // Compare STATUS when idle
  task automatic check_idle_status(input string when);
    logic [31:0] data;
    ahb_read(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS BUSY/STREAMING %b, expected idle", when, data[1:0]));
    if (data[3] !== 1'(model_state_bank))
      fail($sformatf("%s: STATUS.STATE_BANK %b, expected %0d", when, data[3], model_state_bank));
    if (data[4] !== 1'(model_norton_bank))
      fail($sformatf("%s: STATUS.NORTON_BANK %b, expected %0d", when, data[4], model_norton_bank));
  endtask

  // Clear the overrun flag and count
  task automatic clear_overrun();
    ahb_write(STATUS_ADDRESS, 32'h0000_0004);
    expected_overruns = 0;
  endtask

  // Read back the Norton outputs of the last finished step
  task automatic check_norton_memory(input string when);
    int mismatches, checked, bank;
    mismatches = 0;
    checked = 0;
    bank = 1 - model_norton_bank;
    for (int winding = 0; winding < 64; winding++)
      if (norton_known[bank][winding])
        for (int field = 0; field < 2; field++)
          burst_address.push_back(norton_address(winding, field));
    ahb_burst(0);
    for (int winding = 0; winding < 64; winding++)
      if (norton_known[bank][winding])
        for (int field = 0; field < 2; field++) begin
          if (checked >= burst_read.size() || burst_read[checked] !== norton[bank][winding][field]) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("%s: Norton word %0d.%0d reads %h, expected %h", when, winding, field,
                             checked < burst_read.size() ? burst_read[checked] : 32'hx, norton[bank][winding][field]));
          end
          checked++;
        end
    $display("%s %s: %0d Norton words read back, %0d differ", now(), when, checked, mismatches);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Hold the core reset for a time in ns from an arbitrary phase
  task automatic pulse_core_reset(input real low_ns);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_fab_reset(input real low_ns);
    fab_rst_n = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    #(low_ns);
    fab_rst_n = 1;
  endtask

  function automatic real random_phase(real period);
    int choice;
    choice = $urandom_range(3, 0);
    if (choice == 0)
      return 0.001;
    if (choice == 1)
      return period - 0.001;
    return $urandom_range(999, 1) * period / 1000.0;
  endfunction

  // Mark the banks that a lost step was writing
  task automatic forget_running_steps();
    foreach (step_records[index])
      if (!step_records[index].finished) begin
        for (int item = 0; item < 32; item++)
          limb_known[model_state_bank][item] = 0;
        for (int item = 0; item < 64; item++) begin
          winding_known[model_state_bank][item] = 0;
          norton_known[step_records[index].norton_bank][item] = 0;
        end
        step_records[index].finished = 1;
      end
    norton_expected.delete();
    volt_queue.delete();
  endtask

  // Wait for the fabric side to see the core running
  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ahb_read(FAB_STATUS_ADDRESS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0)
      fail("FAB_STATUS.CORE_RESET stays set after the core reset");
  endtask

  // Bring the model in line after a core reset and check the reset values
  task automatic after_core_reset(input string when, input int window_overruns);
    logic [31:0] data;
    wait_core_ready();
    ahb_read(STATUS_ADDRESS, data);
    if (reset_state_bank < 0) begin
      reset_state_bank = data[3];
      reset_norton_bank = data[4];
    end else if (data[3] !== 1'(reset_state_bank) || data[4] !== 1'(reset_norton_bank)) begin
      fail($sformatf("%s: bank selects after reset %b%b, earlier %0d%0d", when, data[4], data[3],
                     reset_norton_bank, reset_state_bank));
    end
    model_state_bank = reset_state_bank;
    model_norton_bank = reset_norton_bank;
    model_enable = 0;
    model_cores = 8;
    model_half_dt = 0;
    expected_steps = 0;
    expected_overruns = window_overruns;
    ahb_expect(CTRL_ADDRESS, CTRL_RESET, {when, ": CTRL after core reset"});
    ahb_expect(HALF_DT_ADDRESS, 32'd0, {when, ": HALF_DT after core reset"});
    check_counters(when);
    if (data[1:0] !== 2'b00)
      fail($sformatf("%s: STATUS BUSY/STREAMING %b after core reset", when, data[1:0]));
  endtask

  // Reload the state bank if a lost step left it unknown
  task automatic restore_state();
    bit whole;
    whole = 1;
    for (int item = 0; item < 32; item++)
      if (!limb_known[model_state_bank][item])
        whole = 0;
    for (int item = 0; item < 64; item++)
      if (!winding_known[model_state_bank][item])
        whole = 0;
    if (!whole) begin
      load_state();
      $display("%s state reloaded", now());
    end
  endtask

  //--------------------------------------------------------------------------
  // Start of every run
  //--------------------------------------------------------------------------

  // Check the bench reference against the model's arithmetic vectors
  task automatic check_reference();
    logic [31:0] fma_vectors [4 * 4000];
    logic [31:0] exp_vectors [2 * 4000];
    logic [31:0] div_vectors [3 * 4000];
    logic [31:0] table_words [256];
    int checked, mismatches;
    foreach (fma_vectors[index])
      fma_vectors[index] = ABSENT;
    foreach (exp_vectors[index])
      exp_vectors[index] = ABSENT;
    foreach (div_vectors[index])
      div_vectors[index] = ABSENT;
    $readmemh({case_root, "/unit/fma.hex"}, fma_vectors);
    $readmemh({case_root, "/unit/exp.hex"}, exp_vectors);
    $readmemh({case_root, "/unit/div.hex"}, div_vectors);
    $readmemh({case_root, "/unit/exp_table.hex"}, table_words);
    foreach (table_words[index])
      exp_table[index] = table_words[index];
    $readmemh({case_root, "/unit/recip_table.hex"}, table_words);
    foreach (table_words[index])
      recip_table[index] = table_words[index][15:0];
    checked = 0;
    mismatches = 0;
    for (int index = 0; index < 4000 && fma_vectors[4 * index + 3] !== ABSENT; index++) begin
      checked++;
      if (fma(fma_vectors[4 * index], fma_vectors[4 * index + 1], fma_vectors[4 * index + 2]) !== fma_vectors[4 * index + 3])
        mismatches++;
    end
    for (int index = 0; index < 4000 && exp_vectors[2 * index + 1] !== ABSENT; index++) begin
      checked++;
      if (exponential(exp_vectors[2 * index]) !== exp_vectors[2 * index + 1])
        mismatches++;
    end
    for (int index = 0; index < 4000 && div_vectors[3 * index + 2] !== ABSENT; index++) begin
      checked++;
      if (divide(div_vectors[3 * index], div_vectors[3 * index + 1]) !== div_vectors[3 * index + 2])
        mismatches++;
    end
    if (checked < 9000 || mismatches != 0)
      fail($sformatf("bench reference: %0d of %0d arithmetic vectors differ", mismatches, checked));
    else
      $display("%s bench reference matches %0d arithmetic vectors", now(), checked);
  endtask

  // Reset both domains and load a case
  task automatic start(input string case_name);
    logic [31:0] data;
    check_reference();
    read_case(case_name);
    repeat (20) @(posedge core_clk);
    #(random_phase(core_period));
    fab_rst_n = 1;
    repeat ($urandom_range(5, 1)) @(posedge core_clk);
    #(random_phase(core_period));
    core_rst_n = 1;
    repeat (8) @(posedge core_clk);
    streams_checked = 1;
    @(posedge fab_clk);
    ahb_expect(ID_ADDRESS, ID_VALUE, "ID");
    after_core_reset("first reset", 0);
    ahb_read(LAST_CYCLES_ADDRESS, data);
    load_memories();
    configure(case_cores, case_half_dt, 1);
  endtask

  task automatic finish();
    repeat (20) @(posedge core_clk);
    if (norton_expected.size() != 0)
      fail($sformatf("%0d expected Norton beats never arrived", norton_expected.size()));
    $display("%s %0d Norton beats checked, most AHB wait states %0d", now(), norton_beats_checked, ahb_most_waits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Shadow of one 32-bit word of the map
  function automatic logic [31:0] shadow_get(logic [15:0] address);
    int offset;
    if (address >= 16'h1000 && address < 16'h1200) begin
      offset = address - 16'h1000;
      return limb_state[model_state_bank][offset / 16][(offset % 16) / 4];
    end
    if (address >= 16'h1200 && address < 16'h1400) begin
      offset = address - 16'h1200;
      return winding_state[model_state_bank][offset / 8][(offset % 8) / 4];
    end
    if (address >= 16'h1400 && address < 16'h1A00) begin
      offset = address - 16'h1400;
      return params[(offset % 512) / 16][4 * (offset / 512) + (offset % 16) / 4];
    end
    if (address >= 16'h1A00 && address < 16'h1E00) begin
      offset = address - 16'h1A00;
      return coupling[(offset % 512) / 16][4 * (offset / 512) + (offset % 16) / 4];
    end
    if (address >= 16'h1E00 && address < 16'h2000) begin
      offset = address - 16'h1E00;
      return norton[1 - model_norton_bank][offset / 8][(offset % 8) / 4];
    end
    if (address >= 16'h2000 && address < 16'h2400)
      return exp_table[(address - 16'h2000) / 4];
    if (address >= 16'h2400 && address < 16'h2800)
      return {16'd0, recip_table[(address - 16'h2400) / 4]};
    if (address == CTRL_ADDRESS)
      return {25'd0, 3'(model_cores - 1), 3'd0, model_enable};
    if (address == HALF_DT_ADDRESS)
      return model_half_dt;
    return 'x;
  endfunction

  function automatic void shadow_put(logic [15:0] address, logic [31:0] value);
    int offset;
    if (address >= 16'h1000 && address < 16'h1200) begin
      offset = address - 16'h1000;
      limb_state[model_state_bank][offset / 16][(offset % 16) / 4] = value;
    end else if (address >= 16'h1200 && address < 16'h1400) begin
      offset = address - 16'h1200;
      winding_state[model_state_bank][offset / 8][(offset % 8) / 4] = value;
    end else if (address >= 16'h1400 && address < 16'h1A00) begin
      offset = address - 16'h1400;
      params[(offset % 512) / 16][4 * (offset / 512) + (offset % 16) / 4] = value;
    end else if (address >= 16'h1A00 && address < 16'h1E00) begin
      offset = address - 16'h1A00;
      coupling[(offset % 512) / 16][4 * (offset / 512) + (offset % 16) / 4] = value;
    end else if (address >= 16'h2000 && address < 16'h2400) begin
      exp_table[(address - 16'h2000) / 4] = value;
    end else if (address >= 16'h2400 && address < 16'h2800) begin
      recip_table[(address - 16'h2400) / 4] = value[15:0];
    end
  endfunction

  // Write a byte, halfword or word and follow it in the shadow
  logic [15:0] touched_words [$];
  logic [31:0] write_answer;

  task automatic write_sized(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] lane_mask, word;
    int result, waits;
    lane_mask = size == 0 ? 32'hFF << (8 * address[1:0]) : size == 1 ? 32'hFFFF << (8 * address[1:0]) : 32'hFFFF_FFFF;
    ahb_transfer(1, address, size, value, write_answer, result, waits);
    if (result != OKAY) begin
      fail($sformatf("write of size %0d at %h: response %0d", size, address, result));
      return;
    end
    word = shadow_get({address[15:2], 2'b00});
    shadow_put({address[15:2], 2'b00}, (word & ~lane_mask) | (value & lane_mask));
    touched_words.push_back({address[15:2], 2'b00});
  endtask

  // Case-file contents of one word of the map
  function automatic logic [31:0] file_word(logic [15:0] address);
    int offset;
    if (address >= 16'h1000 && address < 16'h1200)
      return file_limb_state[(address - 16'h1000) / 4];
    if (address >= 16'h1200 && address < 16'h1400)
      return file_winding_state[(address - 16'h1200) / 4];
    if (address >= 16'h1400 && address < 16'h1A00) begin
      offset = address - 16'h1400;
      return file_params[12 * ((offset % 512) / 16) + 4 * (offset / 512) + (offset % 16) / 4];
    end
    if (address >= 16'h1A00 && address < 16'h1E00) begin
      offset = address - 16'h1A00;
      return file_coupling[8 * ((offset % 512) / 16) + 4 * (offset / 512) + (offset % 16) / 4];
    end
    if (address >= 16'h2000 && address < 16'h2400)
      return file_exp_table[(address - 16'h2000) / 4];
    if (address >= 16'h2400 && address < 16'h2800)
      return {16'd0, file_recip_table[(address - 16'h2400) / 4][15:0]};
    return 'x;
  endfunction

  // Write the case-file value back into every word that write_sized changed
  task automatic restore_touched();
    int count;
    count = touched_words.size();
    foreach (touched_words[index]) begin
      burst_address.push_back(touched_words[index]);
      burst_data.push_back(file_word(touched_words[index]));
      shadow_put(touched_words[index], file_word(touched_words[index]));
    end
    touched_words.delete();
    ahb_burst(1);
    $display("%s %0d written words restored from the case files", now(), count);
  endtask

  // Read a byte, halfword or word and compare its lanes
  task automatic expect_sized(input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data, lane_mask, expected;
    int result, waits;
    lane_mask = size == 0 ? 32'hFF << (8 * address[1:0]) : size == 1 ? 32'hFFFF << (8 * address[1:0]) : 32'hFFFF_FFFF;
    expected = shadow_get({address[15:2], 2'b00});
    ahb_transfer(0, address, size, 32'd0, data, result, waits);
    if (result != OKAY)
      fail($sformatf("%s: read of size %0d at %h: response %0d", what, size, address, result));
    else if ((data & lane_mask) !== (expected & lane_mask))
      fail($sformatf("%s: read of size %0d at %h gives %h, expected %h in lanes %h", what, size, address, data,
                     expected, lane_mask));
  endtask

  // Wait for a number of core cycles after a recorded strobe
  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  // Print the figures of the timed steps
  task automatic report_step_times(input bit figures);
    int limbs;
    string ends;
    foreach (step_records[index])
      if (step_records[index].finished && step_records[index].file_step >= 0) begin
        limbs = 0;
        for (int core = 0; core < step_records[index].cores; core++)
          if (step_records[index].core_done[core] >= 0 && step_records[index].core_done[core] <= DEADLINE_CYCLES)
            limbs += 4;
        ends = "";
        for (int core = 0; core < step_records[index].cores; core++)
          ends = {ends, $sformatf(" %0d", step_records[index].core_done[core])};
        $display("%s step %0d: last Norton beat %0d cycles after the strobe, %0d limbs in time, core ends%s", now(),
                 step_records[index].number, step_records[index].last_cycle, limbs, ends);
        if (limbs < fewest_limbs_in_time)
          fewest_limbs_in_time = limbs;
        if (step_records[index].last_cycle > worst_norton_cycles)
          worst_norton_cycles = step_records[index].last_cycle;
        timed_steps++;
      end
    if (figures) begin
      if (timed_steps == 0) begin
        fail("no timed step finished");
        fewest_limbs_in_time = 0;
        worst_norton_cycles = 99999;
      end
      $display("FIGURE limbs_per_step %0d", fewest_limbs_in_time);
      $display("FIGURE norton_cycles %0d", worst_norton_cycles);
      if (fewest_limbs_in_time < 4 * case_cores)
        fail($sformatf("only %0d limbs reached the port within %0d cycles", fewest_limbs_in_time, DEADLINE_CYCLES));
      if (worst_norton_cycles > DEADLINE_CYCLES)
        fail($sformatf("last Norton beat %0d cycles after the strobe", worst_norton_cycles));
    end
  endtask

  // Run the file steps of a case at the step rate
  task automatic run_case_steps(input bit step_rate);
    longint next_strobe;
    compare_files = 1;
    ready_mode = READY_ALWAYS;
    volt_gap_percent = 0;
    repeat (10) @(posedge core_clk);
    for (int step = 0; step < case_steps; step++) begin
      run_file_step(step, ACCEPTED);
      next_strobe = step_records[$].strobe_cycle + STEP_CYCLES - 1;
      if (step + 1 < case_steps && step_rate)
        wait_until_cycle(next_strobe);
      else if (!step_rate)
        wait_beats(4000);
    end
    wait_beats(3000);
    compare_files = 0;
  endtask

  // Check the counters and the last-step time after a case
  task automatic check_case_end(input string name);
    logic [31:0] data;
    check_counters(name);
    check_idle_status(name);
    ahb_read(LAST_CYCLES_ADDRESS, data);
    $display("%s %s: LAST_CYCLES reads %0d, bench measured %0d", now(), name, data, step_records[$].last_cycle);
    if (data > step_records[$].last_cycle + 2 || data + 2 < step_records[$].last_cycle)
      fail($sformatf("%s: LAST_CYCLES %0d, bench measured %0d", name, data, step_records[$].last_cycle));
    check_state({name, " final state against the model files"}, 1);
    check_norton_memory({name, " Norton outputs"});
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload
  //--------------------------------------------------------------------------

  task automatic test_workload();
    start("workload");
    if (case_cores != 8)
      fail("the workload case must use 8 cores");
    run_case_steps(1);
    report_step_times(1);
    check_case_end("workload");
  endtask

  //--------------------------------------------------------------------------
  // Smaller cases
  //--------------------------------------------------------------------------

  task automatic test_cases();
    start("two_cores");
    run_case_steps(0);
    report_step_times(0);
    check_case_end("two_cores");
    read_case("random");
    load_memories();
    configure(case_cores, case_half_dt, 1);
    run_case_steps(0);
    report_step_times(0);
    check_state("random final state against the model files", 1);
    check_norton_memory("random Norton outputs");

    // Norton sums that cancel to the last product bits
    read_case("norton_sums");
    load_memories();
    configure(case_cores, case_half_dt, 1);
    run_case_steps(0);
    check_state("norton_sums final state against the model files", 1);
    check_norton_memory("norton_sums Norton outputs");

    // Addends far below their products
    read_case("far_addends");
    load_memories();
    configure(case_cores, case_half_dt, 1);
    run_case_steps(0);
    check_state("far_addends final state against the model files", 1);
    check_norton_memory("far_addends Norton outputs");
  endtask

  //--------------------------------------------------------------------------
  // Stream handshakes, pauses and overruns
  //--------------------------------------------------------------------------

  task automatic test_streams();
    logic [31:0] volt [64];
    logic [31:0] data;
    longint low_before, strobe_cycle;
    int accepted_before;

    start("workload");

    // Beats with no intake open are taken and dropped
    low_before = volt_ready_low_cycles;
    queue_stale_beats(6, 1);
    repeat (30) @(posedge core_clk);
    if (volt_queue.size() != 0 || volt_ready_low_cycles != low_before)
      fail("beats sent with no intake open were not taken at once");
    $display("%s stale beats dropped with no intake open", now());

    // Gaps on both streams
    volt_gap_percent = 40;
    ready_mode = READY_RANDOM;
    run_file_step(0, ACCEPTED);
    wait_beats(4000);
    $display("%s step with voltage gaps and random norton_ready done", now());

    // norton_ready toggling every cycle
    volt_gap_percent = 0;
    ready_mode = READY_TOGGLE;
    for (int step = 1; step < 3; step++) begin
      run_file_step(step, ACCEPTED);
      wait_beats(4000);
    end
    $display("%s two steps with norton_ready toggling done", now());

    // Unmarked beats before the first, a late volt_first and extra beats
    ready_mode = READY_ALWAYS;
    file_voltages(3, volt);
    strobe(volt, -1, ACCEPTED);
    queue_stale_beats(3, 0);
    queue_volts(volt, model_cores, 5);
    queue_stale_beats(4, 1);
    wait_beats(4000);
    repeat (20) @(posedge core_clk);
    check_idle_status("after a step with stale beats");
    $display("%s realignment on volt_first done", now());

    // Beat 0 in the cycle of the strobe
    // The intake lane of the finished step is idle, so the beat waits in the skid buffer until the
    // lane starts the new step.
    file_voltages(1, volt);
    first_beat_at_strobe = 0;
    strobe_with_beats(volt);
    wait_beats(4000);
    if (!first_beat_at_strobe)
      fail("bench: beat 0 was not driven in the cycle of the strobe");
    check_idle_status("after a step with beat 0 at its strobe");
    $display("%s step with beat 0 in the cycle of its strobe done", now());

    // volt_valid paused mid-step
    file_voltages(4, volt);
    strobe(volt, -1, ACCEPTED);
    queue_volt_range(volt, 0, 12, -1);
    accepted_before = volt_accepted;
    for (int cycle = 0; cycle < 400 && volt_accepted - accepted_before < 12; cycle++)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    if (volt_accepted - accepted_before != 12)
      fail($sformatf("%0d beats taken before the pause, expected 12", volt_accepted - accepted_before));
    repeat (400) @(posedge core_clk);
    ahb_read(STATUS_ADDRESS, data);
    if (data[0] !== 1'b1)
      fail("STATUS.BUSY clear while the voltage stream is paused mid-step");
    queue_volt_range(volt, 12, 4 * model_cores, -1);
    wait_beats(4000);
    check_idle_status("after a paused step");
    $display("%s step with volt_valid paused for 440 cycles done", now());

    // Pause across the next strobe
    file_voltages(5, volt);
    strobe(volt, -1, ACCEPTED);
    strobe_cycle = step_records[$].strobe_cycle;
    queue_volt_range(volt, 0, 8, -1);
    wait_until_cycle(strobe_cycle + STEP_CYCLES - 1);
    strobe(volt, -1, OVERRUN);
    repeat (50) @(posedge core_clk);
    queue_volt_range(volt, 8, 4 * model_cores, -1);
    wait_beats(4000);
    check_counters("after an overrun during a paused step");
    $display("%s strobe during a paused step counted as overrun", now());

    // Strobe in mid-step
    file_voltages(0, volt);
    strobe(volt, -1, ACCEPTED);
    strobe_cycle = step_records[$].strobe_cycle;
    queue_volts(volt, model_cores, -1);
    wait_until_cycle(strobe_cycle + 700);
    file_voltages(1, volt);
    strobe(volt, -1, OVERRUN);
    queue_volts(volt, model_cores, -1);
    wait_beats(4000);
    check_counters("after a strobe in mid-step");
    clear_overrun();
    check_counters("after clearing the overrun");
    $display("%s strobe in mid-step counted and cleared", now());

    // norton_ready held low across the next strobe
    ready_mode = READY_LOW;
    file_voltages(2, volt);
    strobe(volt, -1, ACCEPTED);
    strobe_cycle = step_records[$].strobe_cycle;
    queue_volts(volt, model_cores, -1);
    wait_until_cycle(strobe_cycle + STEP_CYCLES - 1);
    ahb_read(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b10)
      fail($sformatf("STATUS BUSY/STREAMING %b with beats held back, expected 10", data[1:0]));
    check_norton_memory("Norton outputs while the next step's beats are held");
    file_voltages(3, volt);
    strobe(volt, -1, OVERRUN);
    queue_volts(volt, model_cores, -1);
    repeat (200) @(posedge core_clk);
    ready_mode = READY_ALWAYS;
    wait_beats(4000);
    check_counters("after the strobe with beats held back");
    check_idle_status("after the held beats");
    check_norton_memory("Norton outputs after the held beats");
    file_voltages(3, volt);
    strobe(volt, -1, ACCEPTED);
    queue_stale_beats(2, 0);
    queue_volts(volt, model_cores, -1);
    wait_beats(4000);
    $display("%s skipped step and its resent voltages done", now());

    // Strobe ignored while disabled
    configure(model_cores, model_half_dt, 0);
    file_voltages(4, volt);
    strobe(volt, -1, IGNORED);
    queue_volts(volt, 8, -1);
    repeat (1500) @(posedge core_clk);
    check_counters("after a strobe while disabled");
    $display("%s strobe ignored while disabled", now());

    // Last limb of a step alone in the highest context
    // Voltages held back after five of seven cores let the last core's limbs load one at a time as
    // contexts free up. With pauses from 292 to 324 cycles the step's last limb takes the highest
    // context, and in most of them it issues its last operations with no other context ready.
    configure(7, model_half_dt, 1);
    ready_mode = READY_ALWAYS;
    volt_gap_percent = 0;
    for (int pause = 292; pause <= 324; pause += 2) begin
      file_voltages(pause % 6, volt);
      strobe(volt, -1, ACCEPTED);
      accepted_before = volt_accepted;
      queue_volt_range(volt, 0, 20, -1);
      for (int cycle = 0; cycle < 1000 && volt_accepted - accepted_before < 20; cycle++)
        @(posedge core_clk);
      if (volt_accepted - accepted_before != 20)
        fail($sformatf("%0d beats taken before the pause, expected 20", volt_accepted - accepted_before));
      repeat (pause) @(posedge core_clk);
      queue_volt_range(volt, 20, 28, -1);
      wait_beats(4000);
    end
    check_idle_status("after the steps with their last limb alone");
    $display("%s steps with the last limb alone in the highest context done", now());

    // Fewer cores with a new half step
    configure(3, fma(model_half_dt, 32'h3FC0_0000, 32'd0), 1);
    ready_mode = READY_TOGGLE;
    volt_gap_percent = 30;
    run_file_step(4, ACCEPTED);
    wait_beats(4000);
    configure(8, case_half_dt, 1);
    run_file_step(5, ACCEPTED);
    wait_beats(4000);
    $display("%s step at 3 cores, then 8 again, done", now());

    check_counters("end of streams");
    check_idle_status("end of streams");
    check_state("state after the stream tests", 0);
    check_norton_memory("Norton outputs after the stream tests");
  endtask

  //--------------------------------------------------------------------------
  // AHB responses and partial writes
  //--------------------------------------------------------------------------

  // Keep the slave selected with IDLE or BUSY and check zero-wait OKAY
  task automatic check_idle_transfers(input logic [1:0] transfer);
    @(negedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= transfer;
    ahb_haddr <= CTRL_ADDRESS;
    ahb_hwrite <= 0;
    ahb_hsize <= 3'd2;
    @(negedge fab_clk);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("htrans %b: hreadyout %b hresp %b, expected zero-wait OKAY", transfer, ahb_hreadyout,
                       ahb_hresp));
    end
    ahb_drive_idle();
    @(negedge fab_clk);
  endtask

  task automatic test_ahb();
    logic [31:0] data, old_word;
    int result, waits;
    logic [15:0] address;
    logic [15:0] unmapped [9];

    start("workload");

    // Zero-wait answers
    check_idle_transfers(2'b00);
    check_idle_transfers(2'b01);
    ahb_transfer(0, ID_ADDRESS, 3'd2, 32'd0, data, result, waits);
    if (result != OKAY || waits != 0 || data !== ID_VALUE)
      fail($sformatf("ID read: response %0d, %0d wait states, data %h", result, waits, data));
    ahb_transfer(0, FAB_STATUS_ADDRESS, 3'd2, 32'd0, data, result, waits);
    if (result != OKAY || waits != 0 || data[0] !== 1'b0)
      fail($sformatf("FAB_STATUS read: response %0d, %0d wait states, data %h", result, waits, data));
    for (int index = 0; index < 6; index++)
      burst_address.push_back(index % 2 ? FAB_STATUS_ADDRESS : ID_ADDRESS);
    ahb_burst(0);
    foreach (burst_read[index])
      if (index % 2 == 0 && burst_read[index] !== ID_VALUE)
        fail($sformatf("back-to-back ID read %0d gives %h", index, burst_read[index]));
    $display("%s zero-wait IDLE, BUSY, ID and FAB_STATUS checked", now());

    // Bridged accesses
    ahb_transfer(0, CTRL_ADDRESS, 3'd2, 32'd0, data, result, waits);
    if (result != OKAY || waits == 0 || data !== shadow_get(CTRL_ADDRESS))
      fail($sformatf("CTRL read: response %0d, %0d wait states, data %h", result, waits, data));
    $display("%s bridged register read took %0d wait states", now(), waits);
    ahb_transfer(0, param_address(3, 5), 3'd2, 32'd0, data, result, waits);
    if (result != OKAY || waits == 0 || data !== params[3][5])
      fail($sformatf("parameter read: response %0d, %0d wait states, data %h", result, waits, data));
    ahb_transfer(1, HALF_DT_ADDRESS, 3'd2, 32'h3C00_0000, data, result, waits);
    if (result != OKAY || waits == 0)
      fail($sformatf("HALF_DT write: response %0d, %0d wait states", result, waits));
    model_half_dt = 32'h3C00_0000;
    $display("%s bridged memory read %0d and register write %0d wait states", now(), waits, waits);
    ahb_expect(HALF_DT_ADDRESS, 32'h3C00_0000, "HALF_DT");

    // Read-only registers ignore writes
    ahb_write(STEP_COUNT_ADDRESS, 32'h1234_5678);
    ahb_write(OVERRUN_COUNT_ADDRESS, 32'h0000_0055);
    ahb_write(LAST_CYCLES_ADDRESS, 32'h0000_0777);
    ahb_write(ID_ADDRESS, 32'h0000_0000);
    ahb_write(FAB_STATUS_ADDRESS, 32'hFFFF_FFFF);
    check_counters("after writes to read-only registers");
    ahb_expect(LAST_CYCLES_ADDRESS, 32'd0, "LAST_CYCLES after a write");
    ahb_expect(ID_ADDRESS, ID_VALUE, "ID after a write");

    // Two-cycle ERROR
    unmapped = '{16'h0008, 16'h000C, 16'h0028, 16'h003C, 16'h0100, 16'h0FFC, 16'h2800, 16'h4000, 16'hFFFC};
    foreach (unmapped[index]) begin
      address = unmapped[index];
      ahb_expect_error(0, address, 3'd2, "unmapped");
      ahb_expect_error(1, address, 3'd2, "unmapped");
    end
    ahb_expect_error(0, 16'h1400, 3'd3, "doubleword");
    ahb_expect_error(1, 16'h1400, 3'd3, "doubleword");
    ahb_expect_error(0, 16'h1400, 3'd4, "four words");
    ahb_expect_error(0, 16'h0010, 3'd3, "doubleword register");
    ahb_expect_error(0, 16'h1402, 3'd2, "misaligned word");
    ahb_expect_error(1, 16'h1401, 3'd2, "misaligned word");
    ahb_expect_error(1, 16'h1403, 3'd1, "misaligned halfword");
    ahb_expect_error(0, 16'h2001, 3'd1, "misaligned halfword");
    ahb_expect_error(0, 16'h0012, 3'd2, "misaligned register");
    ahb_expect_error(0, CTRL_ADDRESS, 3'd0, "byte register read");
    ahb_expect_error(1, CTRL_ADDRESS, 3'd0, "byte register write");
    ahb_expect_error(1, HALF_DT_ADDRESS + 2, 3'd1, "halfword register write");
    ahb_expect_error(0, STATUS_ADDRESS, 3'd1, "halfword register read");
    ahb_expect_error(0, ID_ADDRESS, 3'd0, "byte ID read");
    ahb_expect_error(0, FAB_STATUS_ADDRESS, 3'd1, "halfword FAB_STATUS read");
    ahb_expect_error(1, norton_address(0, 0), 3'd2, "Norton write");
    ahb_expect_error(1, norton_address(63, 1), 3'd2, "Norton write");
    ahb_expect_error(1, norton_address(5, 0) + 1, 3'd0, "Norton byte write");
    ahb_expect(CTRL_ADDRESS, shadow_get(CTRL_ADDRESS), "CTRL after rejected writes");
    ahb_expect(HALF_DT_ADDRESS, model_half_dt, "HALF_DT after rejected writes");
    $display("%s ERROR responses checked", now());

    // Both halves of a 64-bit word in either order
    for (int limb = 0; limb < 32; limb += 7)
      for (int macro_word = 0; macro_word < 6; macro_word++) begin
        logic [15:0] low, high;
        low = 16'(16'h1400 + 16'h200 * (macro_word / 2) + 16 * limb + 8 * (macro_word % 2));
        high = low + 4;
        if (limb % 2 == 0) begin
          write_sized(low, 3'd2, shadow_get(low) ^ 32'h0000_0100);
          write_sized(high, 3'd2, shadow_get(high) ^ 32'h0000_0200);
        end else begin
          write_sized(high, 3'd2, shadow_get(high) ^ 32'h0000_0100);
          write_sized(low, 3'd2, shadow_get(low) ^ 32'h0000_0200);
        end
        expect_sized(low, 3'd2, "lower half");
        expect_sized(high, 3'd2, "upper half");
      end
    for (int limb = 1; limb < 32; limb += 10)
      for (int word = 0; word < 8; word++) begin
        logic [15:0] low;
        low = 16'(16'h1A00 + 16'h200 * (word / 4) + 16 * limb + 4 * (word % 4));
        write_sized(low, 3'd2, shadow_get(low) ^ 32'h0000_0400);
        expect_sized(low ^ 16'h4, 3'd2, "other half of a coupling word");
        expect_sized(low, 3'd2, "coupling word");
      end
    write_sized(limb_address(6, 1), 3'd2, shadow_get(limb_address(6, 1)) ^ 32'h8);
    expect_sized(limb_address(6, 0), 3'd2, "limb state H beside a written M");
    write_sized(winding_address(40, 0), 3'd2, shadow_get(winding_address(40, 0)) ^ 32'h8);
    expect_sized(winding_address(40, 1), 3'd2, "winding h beside a written lambda");
    $display("%s word writes to one half of 64-bit words checked", now());

    // Byte and halfword writes
    for (int lane = 0; lane < 4; lane++) begin
      address = exp_address(17 + lane);
      old_word = shadow_get({address[15:2], 2'b00});
      write_sized(address + 16'(lane), 3'd0, {4{8'(old_word >> (8 * lane)) ^ 8'h01}});
      expect_sized({address[15:2], 2'b00}, 3'd2, "exponential entry after a byte write");
      address = recip_address(40 + lane);
      write_sized(address + 16'(lane), 3'd0, {4{8'h3C}});
      expect_sized({address[15:2], 2'b00}, 3'd2, "reciprocal entry after a byte write");
      expect_sized(address + 16'(lane), 3'd0, "byte read of a reciprocal entry");
    end
    for (int half = 0; half < 2; half++) begin
      address = exp_address(90 + half) + 16'(2 * half);
      old_word = shadow_get({address[15:2], 2'b00});
      write_sized(address, 3'd1, {2{16'(old_word >> (16 * half)) ^ 16'h0003}});
      expect_sized({address[15:2], 2'b00}, 3'd2, "exponential entry after a halfword write");
      expect_sized(address, 3'd1, "halfword read of an exponential entry");
      address = recip_address(120 + half) + 16'(2 * half);
      write_sized(address, 3'd1, {2{16'h7A5C}});
      expect_sized({address[15:2], 2'b00}, 3'd2, "reciprocal entry after a halfword write");
    end
    write_sized(recip_address(200), 3'd2, 32'hABCD_0000 | 32'(recip_table[200]));
    expect_sized(recip_address(200), 3'd2, "reciprocal entry after writing bits 31:16");
    for (int lane = 0; lane < 8; lane++) begin
      address = param_address(9, 2 + lane / 4) + 16'(lane % 4);
      write_sized(address, 3'd0, {4{8'h5A + 8'(lane)}});
    end
    expect_sized(param_address(9, 2), 3'd2, "parameter after byte writes");
    expect_sized(param_address(9, 3), 3'd2, "parameter after byte writes");
    expect_sized(param_address(9, 0), 3'd2, "parameter beside byte writes");
    write_sized(coupling_address(12, 5) + 2, 3'd1, {2{16'h3E80}});
    expect_sized(coupling_address(12, 4), 3'd2, "coupling beside a halfword write");
    expect_sized(coupling_address(12, 5), 3'd2, "coupling after a halfword write");
    write_sized(limb_address(2, 2) + 3, 3'd0, {4{8'hBD}});
    expect_sized(limb_address(2, 2), 3'd2, "limb state after a byte write");
    $display("%s byte and halfword writes checked", now());

    // Write answers of the tables
    // Read one entry and write two others. A table read on idle cycles would make the second write
    // answer with the first written entry.
    for (int table_kind = 0; table_kind < 2; table_kind++) begin
      logic [15:0] read_at;
      logic [31:0] entry;
      int result, waits;
      read_at = table_kind == 0 ? exp_address(60) : recip_address(60);
      ahb_transfer(0, read_at, 3'd2, 32'd0, entry, result, waits);
      if (result != OKAY || entry !== shadow_get(read_at))
        fail($sformatf("table read at %h: response %0d, data %h", read_at, result, entry));
      write_sized(read_at + 16'h10, 3'd2, entry ^ 32'h0000_0F0F);
      if (write_answer !== entry)
        fail($sformatf("first table write at %h answers %h, expected the last read %h", read_at + 16'h10,
                       write_answer, entry));
      write_sized(read_at + 16'h20, 3'd2, entry ^ 32'h0000_F0F0);
      if (write_answer !== entry)
        fail($sformatf("second table write at %h answers %h, expected the last read %h", read_at + 16'h20,
                       write_answer, entry));
      expect_sized(read_at + 16'h10, 3'd2, "table entry after its write");
    end
    $display("%s write answers of both tables checked", now());

    // Restore the words the engine reads, then run a step
    restore_touched();
    check_loaded_memories("memories after the partial writes");
    check_state("state after the partial writes", 0);
    ahb_write(HALF_DT_ADDRESS, case_half_dt);
    model_half_dt = case_half_dt;
    run_file_step(0, ACCEPTED);
    wait_beats(4000);
    run_file_step(1, ACCEPTED);
    wait_beats(4000);
    check_norton_memory("Norton outputs");
    check_counters("end of AHB tests");
  endtask

  //--------------------------------------------------------------------------
  // Host accesses that meet the datapath
  //--------------------------------------------------------------------------

  // Pick an address of each memory kind
  function automatic logic [15:0] collide_address(int kind);
    int limb;
    limb = $urandom_range(31, 0);
    case (kind)
      0: return limb_address(limb, $urandom_range(3, 0));
      1: return winding_address(2 * limb + $urandom_range(1, 0), $urandom_range(1, 0));
      2: return param_address(limb, $urandom_range(3, 0));
      3: return param_address(limb, 4 + $urandom_range(3, 0));
      4: return param_address(limb, 8 + $urandom_range(2, 0));
      5: return coupling_address(limb, $urandom_range(3, 0));
      6: return coupling_address(limb, 4 + $urandom_range(3, 0));
      7: return norton_address(2 * limb + $urandom_range(1, 0), $urandom_range(1, 0));
      8: return exp_address($urandom_range(255, 0));
      default: return recip_address($urandom_range(255, 0));
    endcase
  endfunction

  function automatic int used_entry(bit used [256]);
    int start_index;
    start_index = $urandom_range(255, 0);
    for (int offset = 0; offset < 256; offset++)
      if (used[(start_index + offset) % 256])
        return (start_index + offset) % 256;
    return start_index;
  endfunction

  // Strobe with beat 0 and issue a read a set number of core cycles later
  // The master starts a transfer only on fab_clk edges, which fall on every
  // other core edge. The strobe is delayed by one core cycle when the offset
  // needs the other parity, and strobe_parity learns which delay lines up.
  // The two clocks drift by about a nanosecond a step, so the parity still
  // slips now and then and the read goes out one cycle late.
  int strobe_parity = 0;

  task automatic strobe_and_read(input logic [31:0] volt [64], input logic [15:0] address, input int offset,
                                 output logic [31:0] answer, output int issued);
    bit strobed;
    strobed = 0;
    @(posedge fab_clk);
    fork
      begin
        if ((offset + strobe_parity) % 2)
          @(negedge core_clk);
        strobe_with_beats(volt);
        strobed = 1;
      end
      begin
        wait (strobed);
        while (core_cycle - step_records[$].strobe_cycle < offset)
          @(posedge fab_clk);
        issued = int'(core_cycle - step_records[$].strobe_cycle);
        ahb_read(address, answer);
      end
    join
    if (issued != offset)
      strobe_parity ^= 1;
  endtask

  // Sweep limb state reads across the state bank flip
  // A lead-in step gives the cycle of the last Norton beat. A read issued
  // about 25 cycles before that beat reaches the macro as the bank flips, at
  // 8 cores and at 1 alike, so the reads go out from 30 to 22 cycles before
  // it, and an offset missed by a parity slip is tried again. The two
  // addresses take turns, so that no read can find its own word left over
  // from the step before.
  task automatic flip_sweep(input int cores, input logic [15:0] first_address, input logic [15:0] second_address);
    logic [31:0] volt [64];
    logic [31:0] old_word, answer, new_word;
    logic [15:0] address;
    int issued, lead, first, last, reads, old_answers, new_answers;
    bit covered [9];
    string bank;

    // Time a lead-in step
    configure(cores, model_half_dt, 1);
    file_voltages(0, volt);
    strobe_with_beats(volt);
    wait_beats(4000);
    lead = int'(step_records[$].last_cycle);
    first = lead - 30;
    last = lead - 22;
    covered = '{default: 0};
    reads = 0;
    old_answers = 0;
    new_answers = 0;

    // Read each word before, across and after the flip
    for (int offset = first; offset <= last; offset++)
      for (int tries = 0; tries < 3 && !covered[offset - first]; tries++) begin
        address = reads % 2 ? second_address : first_address;
        ahb_read(address, old_word);
        file_voltages(reads % 6, volt);
        strobe_and_read(volt, address, offset, answer, issued);
        wait_beats(4000);
        ahb_read(address, new_word);
        reads++;
        if (issued <= last)
          covered[issued - first] = 1;
        bank = "neither bank";
        if (answer === old_word) begin
          old_answers++;
          bank = "bank before the flip";
        end else if (answer === new_word) begin
          new_answers++;
          bank = "bank after the flip";
        end else begin
          fail($sformatf("limb state read at %h issued %0d cycles after the strobe at %0d cores: %h, expected %h or %h",
                         address, issued, cores, answer, old_word, new_word));
        end
        $display("%s limb state read at %h issued %0d cycles after the strobe: %s", now(), address, issued, bank);
      end

    // Check that the sweep reached every offset
    $display("%s %0d cores, last Norton beat %0d cycles after the strobe: %0d reads, %0d before the flip, %0d after",
             now(), cores, lead, reads, old_answers, new_answers);
    foreach (covered[index])
      if (!covered[index])
        fail($sformatf("no limb state read issued %0d cycles after the strobe at %0d cores", first + index, cores));
    if (old_answers == 0 || new_answers == 0)
      fail($sformatf("limb state reads at %0d cores never crossed the state bank flip", cores));
  endtask

  task automatic test_collide();
    logic [31:0] volt [64];
    logic [31:0] data, expected, value;
    logic [15:0] address;
    longint strobe_cycle, done_cycle;
    int result, waits, most_waits, reads, kind;
    string kind_names [10];
    kind_names = '{"limb state", "winding state", "parameters 0", "parameters 1", "parameters 2", "coupling 0",
                   "coupling 1", "Norton", "exponential", "reciprocal"};

    start("workload");
    run_file_step(0, ACCEPTED);
    wait_beats(4000);

    // Reads of every memory kind during running steps
    for (int step = 1; step < 3; step++) begin
      most_waits = 0;
      reads = 0;
      ready_mode = step == 1 ? READY_ALWAYS : READY_TOGGLE;
      run_file_step(step, ACCEPTED);
      strobe_cycle = step_records[$].strobe_cycle;
      repeat ($urandom_range(60, 20)) @(posedge core_clk);
      ahb_read(STATUS_ADDRESS, data);
      if (data[0] !== 1'b1)
        fail("STATUS.BUSY clear during a step");
      while (core_cycle < strobe_cycle + 1000) begin
        kind = reads % 10;
        address = collide_address(kind);
        if (kind == 0 || kind == 1)
          expected = kind == 0 ? limb_state[1 - model_state_bank][(address - 16'h1000) / 16][(address % 16) / 4]
                               : winding_state[1 - model_state_bank][(address - 16'h1200) / 8][(address % 8) / 4];
        else
          expected = shadow_get(address);
        ahb_transfer(0, address, 3'd2, 32'd0, data, result, waits);
        reads++;
        if (waits > most_waits)
          most_waits = waits;
        if (result != OKAY || data !== expected)
          fail($sformatf("%s read at %h during a step: response %0d, data %h, expected %h", kind_names[kind],
                         address, result, data, expected));
      end
      wait_beats(4000);
      $display("%s %0d reads during step %0d, at most %0d wait states", now(), reads, step, most_waits);
    end
    ready_mode = READY_ALWAYS;

    // Writes during a step wait for its end, and the next step sees them
    for (kind = 0; kind < 10; kind++) begin
      if (kind == 7)
        continue;
      run_file_step(kind % 6, ACCEPTED);
      strobe_cycle = step_records[$].strobe_cycle;
      repeat ($urandom_range(500, 100)) @(posedge core_clk);
      case (kind)
        8: address = exp_address(used_entry(exp_used));
        9: address = recip_address(used_entry(recip_used));
        default: address = collide_address(kind);
      endcase
      if (kind == 0)
        address = limb_address($urandom_range(31, 0), 0);
      value = shadow_get(address);
      value = kind == 8 ? value + 1 : kind == 9 ? value - 1 : value ^ 32'h0000_0010;
      ahb_transfer(1, address, 3'd2, value, data, result, waits);
      done_cycle = core_cycle;
      ahb_read(STATUS_ADDRESS, data);
      if (result != OKAY)
        fail($sformatf("%s write during a step: response %0d", kind_names[kind], result));
      else
        shadow_put(address, value);
      if (data[0] !== 1'b0)
        fail($sformatf("%s write during a step completed %0d cycles after the strobe with STATUS.BUSY set",
                       kind_names[kind], done_cycle - strobe_cycle));
      $display("%s %s write during a step held for %0d wait states, done %0d cycles after the strobe", now(),
               kind_names[kind], waits, done_cycle - strobe_cycle);
      wait_beats(4000);
    end
    run_file_step(1, ACCEPTED);
    wait_beats(4000);
    $display("%s held writes seen by the following steps", now());

    // Half step written during a step applies from the next strobe
    run_file_step(2, ACCEPTED);
    repeat (200) @(posedge core_clk);
    ahb_write(HALF_DT_ADDRESS, fma(case_half_dt, 32'h3F40_0000, 32'd0));
    model_half_dt = fma(case_half_dt, 32'h3F40_0000, 32'd0);
    wait_beats(4000);
    run_file_step(3, ACCEPTED);
    wait_beats(4000);

    // A write answered before the strobe is seen by that step
    address = param_address(20, 7);
    value = params[20][7] ^ 32'h0000_0040;
    ahb_write(address, value);
    shadow_put(address, value);
    @(posedge core_clk);
    run_file_step(4, ACCEPTED);
    wait_beats(4000);
    $display("%s write just before a strobe seen by that step", now());

    // Limb state reads across the state bank flip
    ready_mode = READY_ALWAYS;
    volt_gap_percent = 0;
    flip_sweep(8, limb_address(7, 3), limb_address(22, 1));
    flip_sweep(1, limb_address(2, 2), limb_address(7, 2));
    flip_sweep(1, limb_address(7, 2), limb_address(2, 2));
    configure(8, model_half_dt, 1);

    check_counters("end of collision tests");
    check_loaded_memories("memories after the collision tests");
    check_state("state after the collision tests", 0);
    check_norton_memory("Norton outputs after the collision tests");
  endtask

  //--------------------------------------------------------------------------
  // Resets in traffic
  //--------------------------------------------------------------------------

  // Read parameters in the background and compare them
  bit background_reads = 0;
  int background_done = 0;
  int background_aborted = 0;

  task automatic background_reader();
    logic [31:0] data;
    logic [15:0] address;
    int result, waits, limb, slot;
    while (background_reads) begin
      if (!fab_rst_n || (core_rst_n && core_high_edges < 40) || !core_rst_n) begin
        @(posedge fab_clk);
        continue;
      end
      limb = $urandom_range(31, 0);
      slot = $urandom_range(10, 0);
      address = param_address(limb, slot);
      ahb_transfer(0, address, 3'd2, 32'd0, data, result, waits);
      if (result == OKAY) begin
        background_done++;
        if (data !== params[limb][slot])
          fail($sformatf("background read %h gives %h, expected %h", address, data, params[limb][slot]));
      end else begin
        background_aborted++;
      end
      repeat ($urandom_range(6, 0)) @(posedge fab_clk);
    end
  endtask

  // Core reset at a random point of a step, then recover
  task automatic core_reset_in_step(input int number, input bit with_fab);
    logic [31:0] volt [64];
    int delay;
    ready_mode = READY_RANDOM;
    volt_gap_percent = 20;
    run_file_step(number, ACCEPTED);
    delay = $urandom_range(1500, 1);
    repeat (delay) @(posedge core_clk);
    #(random_phase(core_period));
    forget_running_steps();
    $display("%s %s reset %0d cycles after the strobe", now(), with_fab ? "core and fabric" : "core", delay);
    if (with_fab)
      fork
        pulse_core_reset(16.0 * core_period + $urandom_range(1000, 0) / 1000.0);
        pulse_fab_reset(16.0 * core_period + $urandom_range(1000, 0) / 1000.0);
      join
    else
      pulse_core_reset(16.0 * core_period + $urandom_range(1000, 0) / 1000.0);
    volt_queue.delete();
    repeat (6) @(posedge core_clk);
    after_core_reset($sformatf("reset %0d", number), 0);
    check_state($sformatf("known state after reset %0d", number), 0);
    restore_state();
    configure(8, case_half_dt, 1);
    ready_mode = READY_ALWAYS;
    volt_gap_percent = 0;
    run_file_step(number + 1, ACCEPTED);
    wait_beats(4000);
  endtask

  task automatic test_reset_core();
    logic [31:0] volt [64];
    logic [31:0] data, value;
    logic [15:0] address;
    longint strobe_cycle;
    int result, waits, accepted_before;

    start("workload");
    run_file_step(0, ACCEPTED);
    wait_beats(4000);
    background_reads = 1;
    fork
      background_reader();
    join_none

    // Resets at random points of a step
    for (int number = 0; number < 4; number++)
      core_reset_in_step(number, 0);

    // Reset after ten voltage beats, then realignment on volt_first
    file_voltages(2, volt);
    strobe(volt, -1, ACCEPTED);
    accepted_before = volt_accepted;
    queue_volts(volt, 8, -1);
    while (volt_accepted - accepted_before < 10)
      @(posedge core_clk);
    forget_running_steps();
    queue_volt_range(volt, 10, 32, -1);
    pulse_core_reset(16.0 * core_period + 0.3);
    repeat (6) @(posedge core_clk);
    after_core_reset("reset after ten beats", 0);
    restore_state();
    configure(8, case_half_dt, 1);
    file_voltages(3, volt);
    strobe(volt, -1, ACCEPTED);
    queue_stale_beats(3, 0);
    queue_volts(volt, 8, -1);
    wait_beats(4000);
    $display("%s realignment after a reset between voltage beats done", now());

    // A held write is dropped by a core reset
    background_reads = 0;
    repeat (100) @(posedge fab_clk);
    run_file_step(4, ACCEPTED);
    strobe_cycle = step_records[$].strobe_cycle;
    address = param_address(13, 6);
    value = params[13][6] ^ 32'h0000_0020;
    fork
      ahb_transfer(1, address, 3'd2, value, data, result, waits);
      begin
        wait_until_cycle(strobe_cycle + 500);
        forget_running_steps();
        pulse_core_reset(16.0 * core_period + 1.1);
      end
    join
    if (result != ERROR)
      fail($sformatf("held write cut by a core reset: response %0d, expected ERROR", result));
    repeat (6) @(posedge core_clk);
    after_core_reset("reset with a held write", 0);
    ahb_expect(address, params[13][6], "parameter after a dropped held write");
    $display("%s held write dropped by a core reset", now());

    // Long core reset seen by the fabric side
    core_rst_n = 0;
    repeat (40) @(posedge core_clk);
    ahb_expect(FAB_STATUS_ADDRESS, 32'h0000_0001, "FAB_STATUS in core reset");
    ahb_expect(ID_ADDRESS, ID_VALUE, "ID in core reset");
    ahb_expect_error(0, CTRL_ADDRESS, 3'd2, "register read in core reset");
    ahb_expect_error(1, param_address(2, 2), 3'd2, "memory write in core reset");
    ahb_expect_error(0, exp_address(3), 3'd2, "memory read in core reset");
    core_rst_n = 1;
    repeat (6) @(posedge core_clk);
    after_core_reset("long core reset", 0);
    ahb_expect(param_address(2, 2), params[2][2], "parameter after a write in core reset");
    restore_state();
    configure(8, case_half_dt, 1);
    run_file_step(5, ACCEPTED);
    wait_beats(4000);
    check_loaded_memories("host memories at the end");
    check_state("state at the end", 0);
  endtask

  task automatic test_reset_fab();
    logic [31:0] data, value;
    logic [15:0] address;
    longint strobe_cycle;
    int delay, result, waits;

    start("workload");
    background_reads = 1;
    fork
      background_reader();
    join_none

    // Fabric resets during steps leave the streams alone
    for (int number = 0; number < 5; number++) begin
      ready_mode = READY_RANDOM;
      volt_gap_percent = 20;
      run_file_step(number, ACCEPTED);
      delay = $urandom_range(1300, 1);
      repeat (delay) @(posedge core_clk);
      #(random_phase(core_period));
      $display("%s fabric reset %0d cycles after the strobe", now(), delay);
      pulse_fab_reset(4.0 * fab_period + $urandom_range(1000, 0) / 1000.0);
      wait_beats(4000);
      ahb_expect(ID_ADDRESS, ID_VALUE, "ID after a fabric reset");
      check_counters($sformatf("after fabric reset %0d", number));
    end
    background_reads = 0;
    repeat (100) @(posedge fab_clk);
    $display("%s %0d background reads done, %0d cut by resets", now(), background_done, background_aborted);

    // A held write is abandoned by a fabric reset
    run_file_step(5, ACCEPTED);
    strobe_cycle = step_records[$].strobe_cycle;
    address = param_address(14, 6);
    value = params[14][6] ^ 32'h0000_0020;
    fork
      ahb_transfer(1, address, 3'd2, value, data, result, waits);
      begin
        wait_until_cycle(strobe_cycle + 500);
        if (fault_name != "held_write")
          pulse_fab_reset(4.0 * fab_period + 0.3);
      end
    join
    if (result != ABORTED)
      fail($sformatf("held write cut by a fabric reset: response %0d, expected the transfer to be cut", result));
    wait_beats(4000);
    ahb_expect(address, params[14][6], "parameter after a held write cut by a fabric reset");
    $display("%s held write abandoned by a fabric reset", now());

    // Fabric reset in a data phase while the interconnect runs on
    bus_shares_reset = 0;
    for (int cut = 1; cut <= 3; cut++) begin
      address = param_address(4 + cut, 1);
      fork
        ahb_transfer(0, address, 3'd2, 32'd0, data, result, waits);
        begin
          do
            @(posedge fab_clk);
          while (!(dut_data_phase && ahb_hreadyout === 1'b0));
          repeat (cut) @(posedge fab_clk);
          #(fab_period * 0.3);
          pulse_fab_reset((fault_name == "data_phase" ? 1.0 : 4.0) * fab_period);
        end
      join
      if (ahb_hreadyout !== 1'b1 || dut_data_phase)
        fail($sformatf("fabric reset %0d cycles into a data phase: hreadyout %b at the release", cut, ahb_hreadyout));
      if (result != ABORTED && !(result == OKAY && data === params[4 + cut][1]))
        fail($sformatf("read cut by a fabric reset %0d cycles into its data phase: response %0d, data %h", cut,
                       result, data));
      ahb_expect(ID_ADDRESS, ID_VALUE, "ID after a fabric reset in a data phase");
      ahb_expect(address, params[4 + cut][1], "parameter after a fabric reset in a data phase");
      $display("%s fabric reset %0d cycles into a data phase with the interconnect running: response %0d", now(), cut,
               result);
    end
    bus_shares_reset = 1;

    // Transfer in the first cycle after the release, with ahb_hready from another slave
    for (int lateness = 0; lateness < 4; lateness++)
      for (int write = 0; write < 2; write++) begin
        @(posedge fab_clk);
        #(fab_period * 0.3);
        pulse_fab_reset(4.0 * fab_period);
        address = param_address(8 + lateness, 2 * write);
        value = params[8 + lateness][2 * write] ^ 32'h0000_0800;
        repeat (lateness) @(posedge fab_clk);
        if (ahb_hready !== 1'b1)
          fail("bench: ahb_hready low after the fabric reset");
        ahb_transfer(1'(write), address, 3'd2, value, data, result, waits);
        if (result != OKAY)
          fail($sformatf("%s %0d cycles after the fabric reset: response %0d", write ? "write" : "read", lateness,
                         result));
        else if (write)
          shadow_put(address, value);
        else if (data !== params[8 + lateness][0])
          fail($sformatf("read %0d cycles after the fabric reset gives %h, expected %h", lateness, data,
                         params[8 + lateness][0]));
        ahb_expect(address, shadow_get(address), "parameter after a transfer at the fabric release");
        $display("%s %s with its address phase %0d cycles after the fabric release: %0d wait states", now(),
                 write ? "write" : "read", lateness, waits);
      end

    // Strobe during the fabric release window
    @(posedge fab_clk);
    #(fab_period * 0.3);
    fork
      pulse_fab_reset(4.0 * fab_period);
      begin
        repeat (8) @(posedge core_clk);
        run_file_step(5, ACCEPTED);
      end
    join
    wait_beats(4000);
    check_counters("after a strobe at the fabric release");
    check_loaded_memories("host memories after fabric resets");
    check_state("state after fabric resets", 0);
  endtask

  task automatic test_reset_both();
    start("workload");
    background_reads = 1;
    fork
      background_reader();
    join_none
    for (int number = 0; number < 4; number++)
      core_reset_in_step(number, 1);
    background_reads = 0;
    repeat (100) @(posedge fab_clk);
    $display("%s %0d background reads done, %0d cut by resets", now(), background_done, background_aborted);
    check_loaded_memories("host memories after both resets");
  endtask

  //--------------------------------------------------------------------------
  // Resets in each cycle of a bridged transfer
  //--------------------------------------------------------------------------

  // Set STATUS.OVERRUN with a short step and a second strobe inside it
  task automatic arm_overrun();
    logic [31:0] volt [64];
    file_voltages(0, volt);
    strobe_with_beats(volt);
    strobe(volt, -1, OVERRUN);
    wait_beats(4000);
  endtask

  task automatic test_bridge();
    logic [31:0] data, old_value, value, after;
    logic [15:0] address;
    int result, waits, write_waits, read_waits, limb, slot, performed_count, dropped_count, okay_count;
    bit performed;
    real delay;
    string when;
    string kinds [3];
    kinds = '{"core", "fabric", "both"};

    start("workload");

    // Measure the bridged transfer
    ahb_transfer(1, param_address(0, 11), 3'd2, 32'h0, data, result, waits);
    write_waits = waits;
    ahb_transfer(0, param_address(0, 11), 3'd2, 32'h0, data, result, waits);
    read_waits = waits;
    params[0][11] = 32'h0;
    $display("%s bridged write %0d and read %0d wait states", now(), write_waits, read_waits);

    // Fabric reset swept across a STATUS write
    // Each write clears an armed overrun, so its outcome shows in STATUS and
    // OVERRUN_COUNT. The reset falls from before the bridge raises its request
    // to after the core has acknowledged it, in quarter core cycles.
    configure(1, case_half_dt, 1);
    performed = 1;
    performed_count = 0;
    dropped_count = 0;
    okay_count = 0;
    for (int quarter = 14; quarter <= 36; quarter++) begin
      if (performed)
        arm_overrun();
      delay = quarter * core_period / 4.0;
      $display("%s fabric reset %0.3f ns after the start of a STATUS write", now(), delay);

      // Cut the write with a fabric reset
      @(posedge fab_clk);
      fork
        ahb_transfer(1, STATUS_ADDRESS, 3'd2, 32'h0000_0004, data, result, waits);
        begin
          #(delay);
          pulse_fab_reset(4.0 * fab_period + 0.2);
        end
      join

      // Check the write took effect whole or not at all
      wait_core_ready();
      ahb_read(STATUS_ADDRESS, data);
      performed = data[2] === 1'b0;
      when = $sformatf("fabric reset %0.3f ns into a STATUS write", delay);
      if (result != OKAY && result != ABORTED)
        fail($sformatf("%s: response %0d", when, result));
      if (result == OKAY && !performed)
        fail($sformatf("%s: answered OKAY with STATUS.OVERRUN still set", when));
      if (performed) begin
        expected_overruns = 0;
        performed_count++;
      end else begin
        dropped_count++;
      end
      if (result == OKAY)
        okay_count++;
      check_counters(when);
      check_idle_status(when);
      ahb_expect(CTRL_ADDRESS, shadow_get(CTRL_ADDRESS), {when, ": CTRL"});
      ahb_expect(HALF_DT_ADDRESS, model_half_dt, {when, ": HALF_DT"});
    end
    $display("%s fabric reset sweep: %0d points performed the write, %0d of them answered OKAY, %0d dropped it", now(),
             performed_count, okay_count, dropped_count);
    configure(8, case_half_dt, 1);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset <= (write ? write_waits : read_waits) + 2; offset++) begin
          limb = $urandom_range(31, 0);
          slot = $urandom_range(10, 0);
          address = param_address(limb, slot);
          old_value = params[limb][slot];
          value = old_value ^ 32'h0000_1000;
          @(posedge fab_clk);
          fork
            ahb_transfer(1'(write), address, 3'd2, value, data, result, waits);
            begin
              repeat (offset) @(posedge fab_clk);
              #(random_phase(fab_period));
              if (kind == 0)
                pulse_core_reset(16.0 * core_period + 0.2);
              else if (kind == 1)
                pulse_fab_reset(4.0 * fab_period + 0.2);
              else
                fork
                  pulse_core_reset(16.0 * core_period + 0.2);
                  pulse_fab_reset(16.0 * core_period + 0.2);
                join
            end
          join
          repeat (6) @(posedge core_clk);

          // Outcome of the cut transfer
          if (kind == 0 && result != OKAY && result != ERROR)
            fail($sformatf("core reset %0d cycles into a bridged %s: response %0d", offset,
                           write ? "write" : "read", result));
          if (kind != 0 && result != OKAY && result != ABORTED)
            fail($sformatf("%s reset %0d cycles into a bridged %s: response %0d", kinds[kind], offset,
                           write ? "write" : "read", result));
          if (!write && result == OKAY && data !== old_value)
            fail($sformatf("%s reset %0d cycles into a read: OKAY with %h, expected %h", kinds[kind], offset, data,
                           old_value));
          if (kind != 1)
            wait_core_ready();

          // Memory holds the old or the new word, and keeps it
          ahb_read(address, after);
          if (write && result == OKAY && after !== value)
            fail($sformatf("%s reset %0d cycles into a write answered OKAY: word %h, expected %h", kinds[kind],
                           offset, after, value));
          if (after !== old_value && !(write && after === value))
            fail($sformatf("%s reset %0d cycles into a %s: word %h, neither old %h nor new %h", kinds[kind], offset,
                           write ? "write" : "read", after, old_value, value));
          params[limb][slot] = after;
          repeat (30) @(posedge fab_clk);
          ahb_expect(address, after, "word some time after a cut transfer");
          $display("%s %s reset %0d cycles into a %s: response %0d, word %s", now(), kinds[kind], offset,
                   write ? "write" : "read", result, after === old_value ? "old" : "new");
        end

    // Engine still works
    after_core_reset("after the bridge resets", 0);
    check_loaded_memories("host memories after the bridge resets");
    restore_state();
    configure(8, case_half_dt, 1);
    run_file_step(0, ACCEPTED);
    wait_beats(4000);
  endtask

  //--------------------------------------------------------------------------
  // Release windows
  //--------------------------------------------------------------------------

  // Release the core reset just after an edge
  task automatic core_reset_released_after_edge();
    #(random_phase(core_period));
    core_rst_n = 0;
    repeat (16) @(posedge core_clk);
    #(0.4);
    core_rst_n = 1;
  endtask

  // CORE_RESET after a fabric reset
  // The pin rises mid-cycle in these runs, so the fabric logic is released on the 2nd edge and
  // not the 3rd. The bit then clears two edges later, when the synchronizer has taken the core pin.
  localparam int FAB_RELEASE_EDGE = 2;
  localparam int CORE_SEEN_EDGES = 2;

  task automatic test_window();
    logic [31:0] data, value;
    logic [15:0] address;
    logic [31:0] volt [64];
    logic core_reset_expected;
    int result, waits, overruns;

    start("workload");
    file_voltages(0, volt);

    // Strobe in each cycle around the core release
    for (int edge_number = 0; edge_number <= 5; edge_number++) begin
      core_reset_released_after_edge();
      forget_running_steps();
      repeat (edge_number + 1) @(negedge core_clk);
      step_strobe <= 1;
      @(negedge core_clk);
      step_strobe <= 0;
      queue_volts(volt, 8, -1);
      repeat (10) @(posedge core_clk);
      wait_core_ready();
      ahb_read(OVERRUN_COUNT_ADDRESS, data);
      overruns = int'(data);
      ahb_read(STEP_COUNT_ADDRESS, data);
      $display("%s strobe sampled on edge %0d after the core release: OVERRUN_COUNT %0d, STEP_COUNT %0d", now(),
               edge_number, overruns, data);
      if (data !== 0)
        fail($sformatf("strobe on edge %0d after the core release started a step", edge_number));
      if (edge_number < 2 && overruns != 1)
        fail($sformatf("strobe on edge %0d after the core release: OVERRUN_COUNT %0d, expected 1", edge_number,
                       overruns));
      if (edge_number >= 3 && overruns != 0)
        fail($sformatf("strobe on edge %0d after the core release: OVERRUN_COUNT %0d, expected 0", edge_number,
                       overruns));
      after_core_reset($sformatf("strobe on edge %0d", edge_number), overruns);
      clear_overrun();
      check_counters("after clearing");
    end

    // AHB access in each cycle around the core release
    for (int lateness = 0; lateness <= 4; lateness++)
      for (int write = 0; write < 2; write++) begin
        core_reset_released_after_edge();
        repeat (lateness) @(posedge core_clk);
        address = write ? HALF_DT_ADDRESS : param_address(lateness, 4);
        value = 32'h3D00_0000 + 32'(lateness);
        ahb_transfer(1'(write), address, 3'd2, value, data, result, waits);
        if (result != OKAY)
          fail($sformatf("%s %0d core cycles after the core release: response %0d", write ? "write" : "read",
                         lateness, result));
        else if (!write && data !== params[lateness][4])
          fail($sformatf("read %0d core cycles after the core release gives %h, expected %h", lateness, data,
                         params[lateness][4]));
        $display("%s %s issued %0d core cycles after the core release: response %0d, %0d wait states", now(),
                 write ? "write" : "read", lateness, result, waits);
        if (write && result == OKAY)
          ahb_expect(HALF_DT_ADDRESS, value, "HALF_DT written at the core release");
        after_core_reset_keep_half_dt();
      end

    // AHB access in each cycle around the fabric release
    for (int lateness = 0; lateness <= 4; lateness++) begin
      @(posedge fab_clk);
      #(fab_period * 0.6);
      pulse_fab_reset(4.0 * fab_period - 0.2);
      repeat (lateness) @(posedge fab_clk);
      ahb_transfer(0, ID_ADDRESS, 3'd2, 32'd0, data, result, waits);
      if (result != OKAY || data !== ID_VALUE)
        fail($sformatf("ID read %0d cycles after the fabric release: response %0d, data %h", lateness, result, data));
      ahb_transfer(0, CTRL_ADDRESS, 3'd2, 32'd0, data, result, waits);
      if (result != OKAY || data !== shadow_get(CTRL_ADDRESS))
        fail($sformatf("CTRL read after the fabric release: response %0d, data %h", result, data));
      @(posedge fab_clk);
      #(fab_period * 0.6);
      pulse_fab_reset(4.0 * fab_period - 0.2);
      repeat (lateness) @(posedge fab_clk);

      // CORE_RESET around the fabric release
      ahb_transfer(0, FAB_STATUS_ADDRESS, fault_name == "fab_status" ? 3'd0 : 3'd2, 32'd0, data, result, waits);
      core_reset_expected = fab_status_edge <= FAB_RELEASE_EDGE + CORE_SEEN_EDGES;
      if (result != OKAY || data[31:1] !== 31'd0)
        fail($sformatf("FAB_STATUS read %0d cycles after the fabric release: response %0d, data %h", lateness, result,
                       data));
      else if (data[0] !== core_reset_expected)
        fail($sformatf("FAB_STATUS read on edge %0d after fab_rst_n rose: CORE_RESET %b, expected %b",
                       fab_status_edge, data[0], core_reset_expected));
      $display("%s FAB_STATUS read %0d cycles after the fabric release, on edge %0d: %h", now(), lateness,
               fab_status_edge, data);
      wait_core_ready();
      @(posedge fab_clk);
      #(fab_period * 0.6);
      pulse_fab_reset(4.0 * fab_period - 0.2);
      repeat (lateness) @(posedge fab_clk);
      ahb_transfer(0, CTRL_ADDRESS, 3'd2, 32'd0, data, result, waits);
      if (result != OKAY || data !== shadow_get(CTRL_ADDRESS))
        fail($sformatf("CTRL read %0d cycles after the fabric release: response %0d, data %h", lateness, result,
                       data));
      $display("%s CTRL read %0d cycles after the fabric release: %0d wait states", now(), lateness, waits);
    end

    // Both resets released together
    for (int lateness = 0; lateness <= 4; lateness++) begin
      #(random_phase(core_period));
      forget_running_steps();
      core_rst_n = 0;
      fab_rst_n = 0;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      repeat (16) @(posedge core_clk);
      #(0.4);
      core_rst_n = 1;
      fab_rst_n = 1;
      fork
        begin
          repeat (lateness + 1) @(negedge core_clk);
          step_strobe <= 1;
          @(negedge core_clk);
          step_strobe <= 0;
        end
        begin
          ahb_transfer(0, CTRL_ADDRESS, 3'd2, 32'd0, data, result, waits);
          if (result != OKAY || data !== CTRL_RESET)
            fail($sformatf("CTRL read %0d core cycles after both releases: response %0d, data %h", lateness, result,
                           data));
        end
      join
      repeat (10) @(posedge core_clk);
      wait_core_ready();
      ahb_read(OVERRUN_COUNT_ADDRESS, data);
      overruns = int'(data);
      $display("%s both released, strobe on edge %0d: OVERRUN_COUNT %0d, CTRL read with %0d wait states", now(),
               lateness, overruns, waits);
      if (lateness < 2 && overruns != 1)
        fail($sformatf("strobe on edge %0d after both releases: OVERRUN_COUNT %0d, expected 1", lateness, overruns));
      if (lateness >= 3 && overruns != 0)
        fail($sformatf("strobe on edge %0d after both releases: OVERRUN_COUNT %0d, expected 0", lateness, overruns));
      after_core_reset($sformatf("both released, edge %0d", lateness), overruns);
      clear_overrun();
    end

    // Resets bypass their synchronizers in test mode
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode) && fault_name != "test_mode";
      @(posedge core_clk);
      #(0.4);
      core_rst_n = 0;
      @(posedge core_clk);
      #(0.4);
      if (volt_ready !== 1'(!mode))
        fail($sformatf("test_mode %0d: volt_ready %b one edge after the core reset pin fell", mode, volt_ready));
      repeat (15) @(posedge core_clk);
      #(0.4);
      core_rst_n = 1;
      @(posedge core_clk);
      #(0.4);
      if (volt_ready !== 1'(mode))
        fail($sformatf("test_mode %0d: volt_ready %b one edge after the core reset pin rose", mode, volt_ready));
      repeat (4) @(posedge core_clk);
      test_mode = 0;
      after_core_reset($sformatf("core reset with test_mode %0d", mode), 0);
      $display("%s core reset with test_mode %0d entered and left %s", now(), mode,
               mode ? "on the first edge" : "after the first edge");
    end

    // Engine still works
    check_loaded_memories("host memories after the window tests");
    restore_state();
    configure(8, case_half_dt, 1);
    run_file_step(1, ACCEPTED);
    wait_beats(4000);
  endtask

  // Recover from a core reset in which HALF_DT may have been written
  task automatic after_core_reset_keep_half_dt();
    wait_core_ready();
    ahb_write(HALF_DT_ADDRESS, 32'd0);
    after_core_reset("core release window", 0);
  endtask


  // Watchdog
  initial begin
    real limit_us;
    limit_us = 4000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run still going after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("cases=%s", case_root))
      ;
    if ($value$plusargs("fault=%s", fault_name))
      $display("fault %s applied, this run must fail", fault_name);
    #1;
    $display("%s test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", now(), test_name, seed,
             core_period, fab_period);
    if (!(test_name inside {"workload", "cases", "streams", "ahb", "collide", "reset_core", "reset_fab", "reset_both",
                             "bridge", "window"})) begin
      fail({"unknown test ", test_name});
      finish();
    end
  end

  // One process for each test
  initial begin
    #2;
    if (test_name == "workload") begin
      test_workload();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "cases") begin
      test_cases();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "streams") begin
      test_streams();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "ahb") begin
      test_ahb();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "collide") begin
      test_collide();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_core") begin
      test_reset_core();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_fab") begin
      test_reset_fab();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "reset_both") begin
      test_reset_both();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "bridge") begin
      test_bridge();
      finish();
    end
  end

  initial begin
    #2;
    if (test_name == "window") begin
      test_window();
      finish();
    end
  end

endmodule
