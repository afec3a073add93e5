// Scan shift bench

`timescale 1ns / 1ps

// Clock gate with test enable
// Yosys builds no model for this cell from the kit's Liberty, because the cell is described by a statetable.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam real HALF_PERIOD = 20.0;

  logic       shift_clock = 1'b0;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      output_file;
  int         cycles;
  int         output_handle;

  // Both clock ports carry the 25 MHz shift clock
  hme dut (
    .core_clk(shift_clock),
    .core_rst_n(1'b1),
    .step_strobe(1'b0),
    .volt_valid(1'b0),
    .volt_first(1'b0),
    .volt_data(64'd0),
    .volt_ready(),
    .norton_valid(),
    .norton_first(),
    .norton_data(),
    .norton_ready(1'b0),
    .fab_clk(shift_clock),
    .fab_rst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // Record scan_out and apply the next pattern at every falling edge
  // test_mode and scan_en are driven from variables, not constants, so that Verilator keeps the scan enable tree,
  // the flops' scan multiplexers and the clock gates in the model instead of folding them away.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift bench: +patterns, +outputs and +cycles are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift bench: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $fatal(1, "scan shift bench: cannot write %s", output_file);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      $fwrite(output_handle, "%02x\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan shift bench: cycle %0d of %0d", cycle, cycles);
      end
    end
    $fclose(output_handle);
    $display("scan shift bench: %0d cycles done", cycles);
    $finish;
  end

endmodule
