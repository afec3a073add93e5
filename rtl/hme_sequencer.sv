// Limb sequencer

module hme_sequencer #(
  parameter int NUM_CONTEXTS = hme_pkg::NUM_CONTEXTS
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // step control
  input  logic                                  step_start,
  input  logic [5:0]                            step_limbs,
  input  logic                                  state_bank,

  // flux queue
  input  logic                                  flux_valid,
  input  logic [hme_pkg::LIMB_WIDTH-1:0]        flux_limb,
  input  logic [31:0]                           flux_value,
  output logic                                  flux_ready,

  // multiply-add lane
  output logic                                  fma_valid,
  output logic [31:0]                           fma_a,
  output logic [31:0]                           fma_b,
  output logic [31:0]                           fma_c,
  output logic [hme_pkg::SEQ_TAG-1:0]           fma_tag,
  input  logic                                  fma_out_valid,
  input  logic [31:0]                           fma_out_result,
  input  logic [hme_pkg::SEQ_TAG-1:0]           fma_out_tag,

  // exponential and divide results
  input  logic                                  exp_out_valid,
  input  logic [31:0]                           exp_out_result,
  input  logic [hme_pkg::RESULT_TAG_WIDTH-1:0]  exp_out_tag,
  input  logic                                  div_out_valid,
  input  logic [31:0]                           div_out_result,
  input  logic [hme_pkg::RESULT_TAG_WIDTH-1:0]  div_out_tag,

  // retire
  output logic                                  retire_valid,
  output logic [hme_pkg::LIMB_WIDTH-1:0]        retire_limb,
  output logic [31:0]                           retire_g,
  output logic [31:0]                           retire_j,
  input  logic                                  retire_ready,
  output logic                                  limbs_done,

  // host memory port
  input  logic                                  host_request,
  input  logic                                  host_write,
  input  logic [3:0]                            host_select,
  input  logic [7:0]                            host_address,
  input  logic [63:0]                           host_write_data,
  input  logic [63:0]                           host_write_mask,
  output logic                                  host_done,
  output logic [63:0]                           host_read_data
);

  import hme_pkg::*;

  localparam int N = NUM_CONTEXTS;

  // context signals
  logic [N-1:0]                  context_ready;
  logic [N-1:0]                  context_free;
  logic [N-1:0]                  context_finished;
  logic [N-1:0]                  grant;
  logic [N-1:0]                  accept_target;
  logic [N-1:0]                  load_target;
  logic [N-1:0]                  retire_candidate;
  logic [N-1:0]                  retire_select;
  logic [31:0]                   operand_a [N];
  logic [31:0]                   operand_b [N];
  logic [31:0]                   operand_c [N];
  logic [31:0]                   dividend [N];
  logic [1:0]                    kind [N];
  logic [REGISTER_WIDTH-1:0]     destination [N];
  logic [LIMB_WIDTH-1:0]         limb [N];
  logic [31:0]                   field [N];
  logic [31:0]                   magnetization [N];
  logic [31:0]                   irreversible [N];
  logic [31:0]                   flux [N];
  logic [31:0]                   conductance [N];
  logic [31:0]                   current [N];

  // load and retire control
  logic                          accept;
  logic [3:0]                    load_stage;
  logic [LIMB_WIDTH-1:0]         load_limb;
  logic                          load_read;
  logic [5:0]                    load_address;
  logic                          retire_busy;
  logic [1:0]                    retire_stage;
  logic                          retire_written;
  logic                          retire_start;
  logic                          retire_complete;
  logic                          retire_write;
  logic [5:0]                    retire_address;
  logic [63:0]                   retire_data;
  logic [5:0]                    retired_count;
  logic [LIMB_WIDTH-1:0]         retiring_limb;

  // host control
  logic                          host_busy;
  logic                          host_go;
  logic                          host_state;
  logic [1:0]                    host_read_stage;

  // macro pins and capture registers
  logic [1:0]                    state_enable;
  logic [1:0]                    state_write;
  logic [1:0][5:0]               state_address;
  logic [63:0]                   state_write_data;
  logic [63:0]                   state_write_mask;
  logic [63:0]                   state_read_data [2];
  logic [1:0]                    state_captured;
  logic [63:0]                   state_capture [2];
  logic                          state_capture_bank;
  logic [2:0]                    param_enable;
  logic                          param_write;
  logic [5:0]                    param_address;
  logic [63:0]                   param_write_data;
  logic [63:0]                   param_write_mask;
  logic [63:0]                   param_read_data [3];
  logic [2:0]                    param_captured;
  logic [63:0]                   param_capture [3];
  logic [63:0]                   state_word;

  // contexts
  for (genvar i = 0; i < N; i++) begin : g_context
    hme_context #(
      .INDEX(i)
    ) u_context (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .accept(accept_target[i]),
      .accept_limb(flux_limb),
      .accept_flux(flux_value),
      .load_first(load_stage[2] & load_target[i]),
      .load_second(load_stage[3] & load_target[i]),
      .state_word(state_word),
      .param0_word(param_capture[0]),
      .param1_word(param_capture[1]),
      .param2_word(param_capture[2]),
      .ready(context_ready[i]),
      .issue(grant[i]),
      .operand_a(operand_a[i]),
      .operand_b(operand_b[i]),
      .operand_c(operand_c[i]),
      .dividend(dividend[i]),
      .kind(kind[i]),
      .destination(destination[i]),
      .fma_valid(fma_out_valid),
      .fma_result(fma_out_result),
      .fma_kind(fma_out_tag[SEQ_TAG-1 -: 2]),
      .fma_tag(fma_out_tag[RESULT_TAG_WIDTH-1:0]),
      .exp_valid(exp_out_valid),
      .exp_result(exp_out_result),
      .exp_tag(exp_out_tag),
      .divide_valid(div_out_valid),
      .divide_result(div_out_result),
      .divide_tag(div_out_tag),
      .free(context_free[i]),
      .finished(context_finished[i]),
      .limb(limb[i]),
      .field(field[i]),
      .magnetization(magnetization[i]),
      .irreversible(irreversible[i]),
      .flux(flux[i]),
      .conductance(conductance[i]),
      .current(current[i]),
      .retire_done(retire_candidate[i])
    );
  end

  // pick one ready context
  hme_pick #(
    .WIDTH(N)
  ) u_pick (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .request(context_ready),
    .grant(grant)
  );

  // select operands of the picked context
  logic [31:0]                selected_a;
  logic [31:0]                selected_b;
  logic [31:0]                selected_c;
  logic [31:0]                selected_dividend;
  logic [1:0]                 selected_kind;
  logic [REGISTER_WIDTH-1:0]  selected_destination;
  logic [CONTEXT_WIDTH-1:0]   selected_index;

  always_comb begin
    selected_a = '0;
    selected_b = '0;
    selected_c = '0;
    selected_dividend = '0;
    selected_kind = '0;
    selected_destination = '0;
    selected_index = '0;
    for (int i = 0; i < N; i++) begin
      selected_a = selected_a | ({32{grant[i]}} & operand_a[i]);
      selected_b = selected_b | ({32{grant[i]}} & operand_b[i]);
      selected_c = selected_c | ({32{grant[i]}} & operand_c[i]);
      selected_dividend = selected_dividend | ({32{grant[i]}} & dividend[i]);
      selected_kind = selected_kind | ({2{grant[i]}} & kind[i]);
      selected_destination = selected_destination | ({REGISTER_WIDTH{grant[i]}} & destination[i]);
      selected_index = selected_index | ({CONTEXT_WIDTH{grant[i]}} & CONTEXT_WIDTH'(i));
    end
  end

  // register operand bus
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fma_valid <= 1'b0;
    end else begin
      fma_valid <= |grant;
    end
  end

  always_ff @(posedge core_clk) begin
    fma_a <= selected_a;
    fma_b <= selected_b;
    fma_c <= selected_c;
    fma_tag <= {selected_kind, selected_dividend, selected_index, selected_destination};
  end

  // choose lowest free context for the next limb
  always_comb begin
    accept_target = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (context_free[i]) begin
        accept_target = '0;
        accept_target[i] = accept;
      end
    end
  end

  assign flux_ready = load_stage == '0 && |context_free;
  assign accept = flux_valid & flux_ready;

  // sequence the two reads of a load
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_stage <= '0;
    end else begin
      load_stage <= {load_stage[2:0], accept};
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      load_limb <= flux_limb;
      load_target <= accept_target;
    end
  end

  assign load_read = accept | load_stage[0];
  assign load_address = accept ? {flux_limb, 1'b0} : {load_limb, 1'b1};

  // find the context holding the next limb in order
  assign retiring_limb = retired_count[LIMB_WIDTH-1:0];

  // Decide the retiring context one cycle ahead from the next count and busy
  // state, so that the wide result multiplexer starts from flops. A finished
  // context stays finished until its retire, so the early decision holds.
  logic [5:0] retired_count_next;
  logic       retire_busy_next;

  assign retired_count_next = step_start ? '0 : retire_complete ? retired_count + 6'd1 : retired_count;
  assign retire_busy_next = retire_start | (retire_busy & ~retire_complete);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retire_candidate <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        retire_candidate[i] <= context_finished[i] && limb[i] == retired_count_next[LIMB_WIDTH-1:0] && !retire_busy_next;
      end
    end
  end

  // hold the select through the retire
  always_ff @(posedge core_clk) begin
    if (!retire_busy_next) begin
      for (int i = 0; i < N; i++) begin
        retire_select[i] <= context_finished[i] && limb[i] == retired_count_next[LIMB_WIDTH-1:0];
      end
    end
  end

  // Release the context as its retire starts. Its flux and Mirr are still read
  // in the next cycle, which is safe because a new limb overwrites them at the
  // end of that cycle at the earliest.
  assign retire_start = |retire_candidate;
  assign retire_complete = retire_busy && (retire_written || retire_stage[1]) && (!retire_valid || retire_ready);
  assign retire_write = retire_start | retire_stage[0];

  // gather the retiring context's values
  logic [31:0] retire_field;
  logic [31:0] retire_magnetization;
  logic [31:0] retire_irreversible;
  logic [31:0] retire_flux;
  logic [31:0] retire_conductance;
  logic [31:0] retire_current;

  always_comb begin
    retire_field = '0;
    retire_magnetization = '0;
    retire_irreversible = '0;
    retire_flux = '0;
    retire_conductance = '0;
    retire_current = '0;
    for (int i = 0; i < N; i++) begin
      retire_field = retire_field | ({32{retire_select[i]}} & field[i]);
      retire_magnetization = retire_magnetization | ({32{retire_select[i]}} & magnetization[i]);
      retire_irreversible = retire_irreversible | ({32{retire_select[i]}} & irreversible[i]);
      retire_flux = retire_flux | ({32{retire_select[i]}} & flux[i]);
      retire_conductance = retire_conductance | ({32{retire_select[i]}} & conductance[i]);
      retire_current = retire_current | ({32{retire_select[i]}} & current[i]);
    end
  end

  assign retire_address = {retiring_limb, retire_stage[0]};
  assign retire_data = retire_stage[0] ? {retire_flux, retire_irreversible} : {retire_magnetization, retire_field};

  // step through the retire
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retire_busy <= 1'b0;
      retire_stage <= '0;
      retire_written <= 1'b0;
      retire_valid <= 1'b0;
      retired_count <= '0;
      limbs_done <= 1'b0;
    end else begin
      retire_stage <= {retire_stage[0], retire_start};
      if (retire_start) begin
        retire_busy <= 1'b1;
        retire_valid <= 1'b1;
      end else if (retire_valid && retire_ready) begin
        retire_valid <= 1'b0;
      end
      if (retire_stage[1]) begin
        retire_written <= 1'b1;
      end
      if (retire_complete) begin
        retire_busy <= 1'b0;
        retire_written <= 1'b0;
      end
      if (step_start) begin
        retired_count <= '0;
        limbs_done <= 1'b0;
      end else if (retire_complete) begin
        retired_count <= retired_count + 6'd1;
        limbs_done <= retired_count + 6'd1 == step_limbs;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire_start) begin
      retire_limb <= retiring_limb;
      retire_g <= retire_conductance;
      retire_j <= retire_current;
    end
  end

  // serve the host in cycles the datapath leaves free
  assign host_state = host_select == SELECT_LIMB_STATE;
  assign host_go = host_request && !host_busy && !load_read && !(host_write && host_state && retire_write);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      host_busy <= 1'b0;
      host_read_stage <= '0;
      host_done <= 1'b0;
    end else begin
      host_read_stage <= {host_read_stage[0], host_go && !host_write};
      host_done <= (host_go && host_write) || host_read_stage[1];
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (host_done) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    case (host_select)
      SELECT_PARAM0: host_read_data = param_capture[0];
      SELECT_PARAM1: host_read_data = param_capture[1];
      SELECT_PARAM2: host_read_data = param_capture[2];
      default: host_read_data = state_word;
    endcase
  end

  // drive limb state pins
  for (genvar b = 0; b < 2; b++) begin : g_state
    logic read_bank;
    logic write_bank;

    assign read_bank = state_bank == 1'(b);
    assign write_bank = state_bank != 1'(b);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        state_enable[b] <= 1'b0;
        state_write[b] <= 1'b0;
      end else begin
        state_enable[b] <= (read_bank && (load_read || (host_go && host_state))) || (write_bank && retire_write);
        state_write[b] <= (read_bank && host_go && host_state && host_write) || (write_bank && retire_write);
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_bank && retire_write) begin
        state_address[b] <= retire_address;
      end else if (load_read) begin
        state_address[b] <= load_address;
      end else begin
        state_address[b] <= host_address[5:0];
      end
    end

    // check that a datapath write never meets a read
    always_ff @(posedge core_clk) begin
      if (!core_reset) begin
        assert (!(write_bank && retire_write && read_bank && (load_read || (host_go && host_state))));
      end
    end

    sram_64x64 u_limb_state (
      .clock(core_clk),
      .enable(state_enable[b]),
      .write(state_write[b]),
      .address(state_address[b]),
      .write_data(state_write_data),
      .write_mask(state_write_mask),
      .read_data(state_read_data[b])
    );

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        state_captured[b] <= 1'b0;
      end else begin
        state_captured[b] <= state_enable[b] && !state_write[b];
      end
    end

    logic        capture_clock;
    logic [63:0] capture;

    clock_gate u_gate_capture (
      .clock(core_clk),
      .enable(state_captured[b]),
      .test_enable(scan_en),
      .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture <= state_read_data[b];
    end

    assign state_capture[b] = capture;
  end

  always_ff @(posedge core_clk) begin
    if (retire_write) begin
      state_write_data <= retire_data;
      state_write_mask <= '1;
    end else begin
      state_write_data <= host_write_data;
      state_write_mask <= host_write_mask;
    end
  end

  // answer from the bank that was read
  // The state bank can flip between a read and its answer, so the answer
  // takes the capture register that was loaded last, not the one that
  // state_bank selects at the time.
  always_ff @(posedge core_clk) begin
    if (state_captured[1]) begin
      state_capture_bank <= 1'b1;
    end else if (state_captured[0]) begin
      state_capture_bank <= 1'b0;
    end
  end

  assign state_word = state_capture_bank ? state_capture[1] : state_capture[0];

  // drive parameter pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      param_enable <= '0;
      param_write <= 1'b0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        param_enable[m] <= load_read || (host_go && host_select == 4'(m + 1));
      end
      param_write <= host_go && host_write;
    end
  end

  always_ff @(posedge core_clk) begin
    param_address <= load_read ? load_address : host_address[5:0];
    param_write_data <= host_write_data;
    param_write_mask <= host_write_mask;
  end

  for (genvar m = 0; m < 3; m++) begin : g_param
    sram_64x64 u_param (
      .clock(core_clk),
      .enable(param_enable[m]),
      .write(param_write),
      .address(param_address),
      .write_data(param_write_data),
      .write_mask(param_write_mask),
      .read_data(param_read_data[m])
    );

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        param_captured[m] <= 1'b0;
      end else begin
        param_captured[m] <= param_enable[m] && !param_write;
      end
    end

    logic        capture_clock;
    logic [63:0] capture;

    clock_gate u_gate_capture (
      .clock(core_clk),
      .enable(param_captured[m]),
      .test_enable(scan_en),
      .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture <= param_read_data[m];
    end

    assign param_capture[m] = capture;
  end

  // check order, arbitration and step boundaries
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert ((retire_candidate & (retire_candidate - 1'b1)) == '0);
      assert (!retire_complete || retired_count < 6'(step_limbs));
      assert (!accept || 6'(flux_limb) < step_limbs);
      assert (!step_start || (&context_free && !retire_busy && load_stage == '0));
      assert (!(host_go && load_read));
      assert (!host_request || host_select <= SELECT_PARAM2);
      assert (!host_request || host_address[7:6] == '0);
      assert (!retire_complete || retire_limb == retiring_limb);
    end
  end

endmodule
