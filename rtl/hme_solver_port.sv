// Solver port

module hme_solver_port (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        step_strobe,
  input  logic        volt_valid,
  input  logic        volt_first,
  input  logic [63:0] volt_data,
  output logic        volt_ready,
  output logic        norton_valid,
  output logic        norton_first,
  output logic [63:0] norton_data,
  input  logic        norton_ready,

  input  logic        enable,
  input  logic [2:0]  cores_m1,
  input  logic [31:0] half_dt,
  input  logic        overrun_clear,
  output logic        busy,
  output logic        streaming,
  output logic        overrun,
  output logic [15:0] overrun_count,
  output logic [31:0] step_count,
  output logic [31:0] last_cycles,

  output logic        step_start,
  output logic [3:0]  step_cores,
  output logic [31:0] step_half_dt,
  output logic        state_bank,
  output logic        norton_bank,
  input  logic        limbs_done,
  input  logic        sums_done,
  input  logic [3:0]  cores_complete,

  output logic        volt_beat_valid,
  output logic [63:0] volt_beat_data,
  input  logic        volt_beat_ready,

  output logic        norton_read_request,
  output logic [5:0]  norton_read_winding,
  input  logic        norton_read_done,
  input  logic [63:0] norton_read_data
);

  //--------------------------------------------------------------------------
  // Strobe
  //--------------------------------------------------------------------------

  // Record the strobe pin without reset, so that a strobe in the release
  // window of the core reset can still be counted once the logic is free.
  logic [2:0] strobe_history;
  logic       in_reset;
  logic       released;
  logic [1:0] window_strobes;

  always_ff @(posedge core_clk) begin
    strobe_history <= {strobe_history[1:0], step_strobe};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  assign released = in_reset & ~core_reset;
  assign window_strobes = released ? ({1'b0, strobe_history[0]} + {1'b0, strobe_history[1]} + {1'b0, strobe_history[2]})
                                   : 2'd0;

  // accept or count an overrun
  logic        idle;
  logic        accept;
  logic        strobe_overrun;
  logic        overrun_pending;
  logic [2:0]  overrun_increment;
  logic [16:0] overrun_sum;

  assign idle = ~busy & ~streaming;
  assign accept = step_strobe & enable & idle;
  assign strobe_overrun = step_strobe & enable & ~idle;

  // Count an overrun one cycle after its strobe, because the strobe pin
  // arrives late in the cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overrun_pending <= 1'b0;
    end else begin
      overrun_pending <= strobe_overrun;
    end
  end

  assign overrun_increment = {1'b0, window_strobes} + {2'b00, overrun_pending};
  assign overrun_sum = (overrun_clear ? 17'd0 : {1'b0, overrun_count}) + {14'd0, overrun_increment};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overrun <= 1'b0;
      overrun_count <= '0;
    end else begin
      if (overrun_increment != 3'd0) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
      overrun_count <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
    end
  end

  // latch the step settings
  logic settings_clock;

  clock_gate u_settings_gate (
    .clock(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    step_half_dt <= half_dt;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_start <= 1'b0;
      step_cores <= 4'd8;
      step_count <= '0;
    end else begin
      step_start <= accept;
      if (accept) begin
        step_cores <= {1'b0, cores_m1} + 4'd1;
      end
      if (step_start) begin
        step_count <= step_count + 32'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Step state and bank selects
  //--------------------------------------------------------------------------

  logic       computed;
  logic       last_beat;
  logic [31:0] step_cycles;

  // The done levels still show the previous step in the cycle of step_start.
  assign computed = busy & ~step_start & limbs_done & sums_done;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      streaming <= 1'b0;
      state_bank <= 1'b0;
      norton_bank <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (computed) begin
        busy <= 1'b0;
      end
      if (accept) begin
        streaming <= 1'b1;
      end else if (last_beat) begin
        streaming <= 1'b0;
      end
      if (computed) begin
        state_bank <= ~state_bank;
      end
      if (last_beat) begin
        norton_bank <= ~norton_bank;
      end
    end
  end

  // measure the step
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_cycles <= '0;
      last_cycles <= '0;
    end else begin
      if (step_start) begin
        step_cycles <= 32'd2;
      end else if (streaming) begin
        step_cycles <= step_cycles + 32'd1;
      end
      if (last_beat) begin
        last_cycles <= step_cycles;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Voltage intake
  //--------------------------------------------------------------------------

  logic        volt_buffered_valid;
  logic        volt_buffered_first;
  logic [63:0] volt_buffered_data;
  logic        volt_buffered_ready;
  logic        intake_open;
  logic        intake_seeking;
  logic [5:0]  intake_left;
  logic        volt_pass;
  logic        beat_taken;

  hme_skid_buffer #(
    .WIDTH(65)
  ) u_volt_buffer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(volt_valid),
    .in_data({volt_first, volt_data}),
    .in_ready(volt_ready),
    .out_valid(volt_buffered_valid),
    .out_data({volt_buffered_first, volt_buffered_data}),
    .out_ready(volt_buffered_ready)
  );

  // discard beats outside the intake and ahead of the first mark
  assign volt_pass = intake_open & (~intake_seeking | volt_buffered_first);
  assign volt_beat_valid = volt_buffered_valid & volt_pass;
  assign volt_beat_data = volt_buffered_data;
  assign volt_buffered_ready = ~volt_pass | volt_beat_ready;
  assign beat_taken = volt_beat_valid & volt_beat_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      intake_open <= 1'b0;
      intake_seeking <= 1'b0;
      intake_left <= '0;
    end else if (accept) begin
      intake_open <= 1'b1;
      intake_seeking <= 1'b1;
      intake_left <= {1'b0, cores_m1, 2'b00} + 6'd4;
    end else if (beat_taken) begin
      intake_seeking <= 1'b0;
      intake_left <= intake_left - 6'd1;
      if (intake_left == 6'd1) begin
        intake_open <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Norton stream
  //--------------------------------------------------------------------------

  logic [6:0]  norton_total;
  logic [6:0]  request_count;
  logic [6:0]  response_count;
  logic [6:0]  accepted_count;
  logic [1:0]  credits;
  logic        beat_accepted;
  logic        credit_available;
  logic        norton_in_ready;

  assign norton_total = {step_cores, 3'b000};
  assign beat_accepted = norton_valid & norton_ready;
  assign last_beat = beat_accepted & (accepted_count == norton_total - 7'd1);

  // Keep no more reads in flight than the skid buffer can hold, because a
  // read cannot be stopped once the macro has been addressed.
  assign credit_available = (credits != 2'd0) | beat_accepted;
  assign norton_read_request = streaming & ~step_start
                             & (request_count != norton_total)
                             & ({1'b0, request_count[5:3]} < cores_complete)
                             & credit_available;
  assign norton_read_winding = request_count[5:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_count <= '0;
      response_count <= '0;
      accepted_count <= '0;
      credits <= 2'd2;
    end else begin
      if (step_start) begin
        request_count <= '0;
        response_count <= '0;
        accepted_count <= '0;
      end else begin
        if (norton_read_request) begin
          request_count <= request_count + 7'd1;
        end
        if (norton_read_done) begin
          response_count <= response_count + 7'd1;
        end
        if (beat_accepted) begin
          accepted_count <= accepted_count + 7'd1;
        end
      end
      credits <= credits + {1'b0, beat_accepted} - {1'b0, norton_read_request};
    end
  end

  hme_skid_buffer #(
    .WIDTH(65),
    .RESET_TOP_BIT(1'b1)
  ) u_norton_buffer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(norton_read_done),
    .in_data({response_count == 7'd0, norton_read_data}),
    .in_ready(norton_in_ready),
    .out_valid(norton_valid),
    .out_data({norton_first, norton_data}),
    .out_ready(norton_ready)
  );

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(norton_read_done && !norton_in_ready));
      assert (!(beat_taken && !intake_open));
    end
  end

endmodule
