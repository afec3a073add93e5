// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;
  import hme_regs_pkg::*;

  localparam real CORE_PERIOD = 7.142;
  localparam real FAB_PERIOD = 14.285;
  localparam real FAB_PHASE = 3.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int IDLE_CORE_CYCLES = 600;
  localparam int STEP_TIMEOUT_CYCLES = 4000;
  localparam int AHB_TIMEOUT_CYCLES = 400;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int TIMEOUT = 2;

  // Clocks and ports
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n;
  logic fab_rst_n;

  logic step_strobe = 0;
  logic volt_valid = 0;
  logic volt_first = 0;
  logic [63:0] volt_data = '0;
  logic volt_ready;
  logic norton_valid;
  logic norton_first;
  logic [63:0] norton_data;
  logic norton_ready = 1;

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = SIZE_WORD;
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

  // Start the clocks
  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Bus with one other, always ready slave
  // Outside the engine's data phases the interconnect drives ahb_hready high, which is
  // what clears the slave's unreset address-phase registers while fab_rst_n is low.
  logic dut_data_phase = 0;

  assign ahb_hready = dut_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      dut_data_phase <= 0;
    end else if (ahb_hready) begin
      dut_data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // Control outputs under watch
  localparam int WATCHED = 6;

  function automatic string watched_name(input int index);
    case (index)
      0: return "volt_ready";
      1: return "norton_valid";
      2: return "norton_first";
      3: return "ahb_hreadyout";
      4: return "ahb_hresp";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [7:0] watched_value(input int index);
    case (index)
      0: return {7'd0, volt_ready};
      1: return {7'd0, norton_valid};
      2: return {7'd0, norton_first};
      3: return {7'd0, ahb_hreadyout};
      4: return {7'd0, ahb_hresp};
      default: return scan_out;
    endcase
  endfunction

  // Core outputs are sampled on core_clk, the AHB outputs on fab_clk, scan_out on both
  function automatic bit watched_on_core(input int index);
    return index <= 2 || index == 5;
  endfunction

  bit core_watch = 0;
  bit fab_watch = 0;
  int samples [WATCHED];
  int unknowns [WATCHED];
  realtime first_unknown [WATCHED];
  logic [7:0] first_value [WATCHED];
  string phase = "reset";
  string first_phase [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = 0.0;
      first_phase[index] = "";
    end
  end

  task automatic sample(input bit core_side);
    logic [7:0] value;
    for (int index = 0; index < WATCHED; index++) begin
      if (core_side ? watched_on_core(index) : (!watched_on_core(index) || index == 5)) begin
        value = watched_value(index);
        samples[index]++;
        if ($isunknown(value)) begin
          if (unknowns[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = value;
            first_phase[index] = phase;
            $display("  %0.3f ns: %s is %b in phase '%s'", $realtime, watched_name(index), value, phase);
          end
          unknowns[index]++;
        end
      end
    end
  endtask

  // Sample half a cycle after each rising edge
  always @(negedge core_clk) begin
    if (core_watch) begin
      sample(1);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_watch) begin
      sample(0);
    end
  end

  // Check results
  int failures = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (condition) begin
      $display("  ok    %s", message);
    end else begin
      $display("  FAIL  %s", message);
      failures++;
    end
  endtask

  // Reset pins
  // Each pin is driven low from X a nanosecond into the run, so every flop and memory word
  // starts unknown, and is held for exactly the minimum number of rising edges.
  task automatic hold_core_reset(input int cycles);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic hold_fab_reset(input int cycles);
    fab_rst_n = 0;
    repeat (cycles) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // AHB master, driving and sampling at the falling edge
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output int result);
    int waits;
    bit ready;
    @(negedge fab_clk);
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(negedge fab_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    if (write) begin
      ahb_hwdata <= data;
    end
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT_CYCLES) begin
      @(negedge fab_clk);
      waits++;
    end
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1) begin
      result = TIMEOUT;
    end else if (ahb_hresp === 1'b1) begin
      result = ERROR;
    end else begin
      result = OKAY;
    end
    @(negedge fab_clk);
  endtask

  function automatic string response_name(input int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  task automatic ahb_read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    int result;
    ahb_transfer(0, address, SIZE_WORD, 32'd0, data, result);
    expect_true(result == OKAY && (data & mask) === (expected & mask),
                $sformatf("read %s at %h: %s, data %h", what, address, response_name(result), data));
  endtask

  task automatic ahb_write_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int result;
    ahb_transfer(1, address, SIZE_WORD, value, data, result);
    expect_true(result == OKAY, $sformatf("write %s at %h = %h: %s", what, address, value, response_name(result)));
  endtask

  task automatic ahb_error_expect(input logic write, input logic [15:0] address, input logic [2:0] size,
                                  input string what);
    logic [31:0] data;
    int result;
    ahb_transfer(write, address, size, 32'hDEAD_BEEF, data, result);
    expect_true(result == ERROR, $sformatf("%s at %h: %s", what, address, response_name(result)));
  endtask

  // Norton beats
  int norton_beats = 0;
  int norton_marked = 0;
  int norton_unmarked = 0;

  always @(posedge core_clk) begin
    if (core_watch && norton_valid === 1'b1 && norton_ready) begin
      norton_beats <= norton_beats + 1;
      if (norton_first === 1'b1) begin
        norton_marked <= norton_marked + 1;
      end else if (norton_first !== 1'b0) begin
        norton_unmarked <= norton_unmarked + 1;
      end
    end
  end

  // Run
  initial begin
    logic [31:0] data;
    int result;
    int waited;

    $display("fourstate: core_clk %0.3f ns, fab_clk %0.3f ns", CORE_PERIOD, FAB_PERIOD);

    // both resets together from an unknown start
    #1;
    $display("fourstate: both resets, core_rst_n %0d core_clk cycles, fab_rst_n %0d fab_clk cycles",
             CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    fork
      begin
        hold_fab_reset(FAB_RESET_CYCLES);
        fab_watch = 1;
        $display("  %0.3f ns: fab_rst_n released, AHB outputs watched from here", $realtime);
      end
      begin
        hold_core_reset(CORE_RESET_CYCLES);
        core_watch = 1;
        $display("  %0.3f ns: core_rst_n released, core outputs watched from here", $realtime);
      end
    join
    $display("fourstate: watching from %0.0f ps", $realtime * 1000.0);

    // idle inputs, starting with the release window
    $display("fourstate: inputs idle for %0d core_clk cycles", IDLE_CORE_CYCLES);
    phase = "release window";
    repeat (4) @(posedge core_clk);
    phase = "idle";
    repeat (IDLE_CORE_CYCLES - 4) @(posedge core_clk);

    // host accesses
    phase = "AHB";
    $display("fourstate: AHB accesses");
    ahb_read_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_read_expect(ADDRESS_FAB_STATUS, 32'hFFFF_FFFF, 32'd0, "FAB_STATUS");
    ahb_read_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0000_0070, "CTRL reset value");
    ahb_write_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL, enable with one core");
    ahb_read_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL");
    ahb_write_expect(ADDRESS_HALF_DT, 32'h3F00_0000, "HALF_DT");
    ahb_read_expect(ADDRESS_STATUS, 32'h0000_0007, 32'd0, "STATUS, idle");
    ahb_write_expect(16'h1000, 32'h1234_5678, "limb state word");
    ahb_read_expect(16'h1000, 32'hFFFF_FFFF, 32'h1234_5678, "limb state word");
    ahb_read_expect(16'h1408, 32'h0000_0000, 32'd0, "unwritten parameter word");
    ahb_error_expect(0, 16'h0030, SIZE_WORD, "unmapped read");
    ahb_error_expect(0, ADDRESS_STATUS, SIZE_BYTE, "byte read of a register");
    ahb_error_expect(1, 16'h1E00, SIZE_WORD, "write to the Norton outputs");

    // one step of one core on unwritten memories
    phase = "step";
    $display("fourstate: strobe and one step of one core");
    @(negedge core_clk);
    step_strobe = 1;
    @(negedge core_clk);
    step_strobe = 0;
    for (int beat = 0; beat < 4; beat++) begin
      volt_valid = 1;
      volt_first = (beat == 0);
      volt_data = {32'h3F80_0000 + beat, 32'h3F80_0000 - beat};
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (volt_ready !== 1'b1 && waited < AHB_TIMEOUT_CYCLES);
      @(negedge core_clk);
    end
    volt_valid = 0;
    volt_first = 0;
    waited = 0;
    while (norton_beats < 8 && waited < STEP_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    expect_true(norton_beats == 8 && norton_marked == 1,
                $sformatf("step gives %0d Norton beats, %0d marked first, in %0d cycles after the last voltage beat",
                          norton_beats, norton_marked, waited));
    expect_true(norton_unmarked == 0, $sformatf("norton_first is 0 or 1 in every beat (%0d unknown)", norton_unmarked));
    repeat (20) @(posedge core_clk);
    ahb_read_expect(ADDRESS_STEP_COUNT, 32'hFFFF_FFFF, 32'd1, "STEP_COUNT");
    ahb_read_expect(ADDRESS_STATUS, 32'h0000_0007, 32'd0, "STATUS, idle after the step");

    // core reset alone
    phase = "core reset";
    $display("fourstate: core reset alone, %0d core_clk cycles", CORE_RESET_CYCLES);
    hold_core_reset(CORE_RESET_CYCLES);
    repeat (100) @(posedge core_clk);
    ahb_read_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0000_0070, "CTRL after the core reset");

    // fabric reset alone
    phase = "fabric reset";
    $display("fourstate: fabric reset alone, %0d fab_clk cycles", FAB_RESET_CYCLES);
    hold_fab_reset(FAB_RESET_CYCLES);
    repeat (50) @(posedge fab_clk);
    ahb_read_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the fabric reset");
    ahb_read_expect(ADDRESS_STEP_COUNT, 32'hFFFF_FFFF, 32'd0, "STEP_COUNT after both resets");
    repeat (50) @(posedge core_clk);

    // report each watched output
    $display("fourstate: control outputs from the end of reset");
    for (int index = 0; index < WATCHED; index++) begin
      if (unknowns[index] == 0) begin
        expect_true(samples[index] > 0,
                    $sformatf("output %s is 0 or 1 in all %0d samples", watched_name(index), samples[index]));
      end else begin
        expect_true(0, $sformatf("output %s is unknown in %0d of %0d samples, first %b at %0.3f ns in phase '%s'",
                                 watched_name(index), unknowns[index], samples[index], first_value[index],
                                 first_unknown[index], first_phase[index]));
      end
    end

    $display("fourstate: %0d checks, %0d failed, finished at %0.3f ns", checks, failures, $realtime);
    $finish;
  end

endmodule
