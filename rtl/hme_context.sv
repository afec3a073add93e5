// Limb context

module hme_context
  import hme_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  // load
  input  logic                        accept,
  input  logic [LIMB_WIDTH-1:0]       accept_limb,
  input  logic [31:0]                 accept_flux,
  input  logic                        load_first,
  input  logic                        load_second,
  input  logic [63:0]                 state_word,
  input  logic [63:0]                 param0_word,
  input  logic [63:0]                 param1_word,
  input  logic [63:0]                 param2_word,

  // issue
  output logic                        ready,
  input  logic                        issue,
  output logic [31:0]                 operand_a,
  output logic [31:0]                 operand_b,
  output logic [31:0]                 operand_c,
  output logic [31:0]                 dividend,
  output logic [1:0]                  kind,
  output logic [REGISTER_WIDTH-1:0]   destination,

  // results
  input  logic                        fma_valid,
  input  logic [31:0]                 fma_result,
  input  logic [1:0]                  fma_kind,
  input  result_tag_t                 fma_tag,
  input  logic                        exp_valid,
  input  logic [31:0]                 exp_result,
  input  result_tag_t                 exp_tag,
  input  logic                        divide_valid,
  input  logic [31:0]                 divide_result,
  input  result_tag_t                 divide_tag,

  // retire
  output logic                        free,
  output logic                        finished,
  output logic [LIMB_WIDTH-1:0]       limb,
  output logic [31:0]                 field,
  output logic [31:0]                 magnetization,
  output logic [31:0]                 irreversible,
  output logic [31:0]                 flux,
  output logic [31:0]                 conductance,
  output logic [31:0]                 current,
  input  logic                        retire_done
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_LOADING = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;

  logic [1:0]          state;
  logic [PC_WIDTH-1:0] pc;
  logic [8:0]          pending;
  logic [8:0]          needs;
  logic [8:0]          issue_target;
  logic [8:0]          fma_target;
  logic [8:0]          exp_target;
  logic [8:0]          divide_target;
  logic [8:0]          result_target;
  logic                running;
  logic                last_issued;
  operation_t          operation;

  logic [31:0] h;
  logic [31:0] h0;
  logic [31:0] mirr;
  logic [31:0] phi;
  logic [31:0] q;
  logic [31:0] k;
  logic [31:0] x;
  logic [31:0] t;
  logic [31:0] r;
  logic [31:0] p0;
  logic [31:0] p1;
  logic [31:0] p2;
  logic [31:0] p3;
  logic [31:0] p4;
  logic [31:0] p5;
  logic [31:0] p6;
  logic [31:0] p7;
  logic [31:0] p8;
  logic [31:0] p9;
  logic [31:0] p10;

  logic [1:0]          state_next;
  logic [8:0]          pending_next;
  logic [8:0]          needs_next;
  logic                last_issued_next;

  // decode the operation after the current one
  logic [PC_WIDTH-1:0] upcoming_pc;
  operation_t          upcoming;
  logic [8:0]          upcoming_needs;

  assign upcoming_pc = free ? '0 : pc + PC_WIDTH'(1);

  hme_microcode u_microcode (
    .pc(upcoming_pc),
    .operation(upcoming),
    .needs(upcoming_needs)
  );

  // hold the decoded operation so the pick starts from flops
  always_ff @(posedge core_clk) begin
    if (accept || issue) begin
      operation <= upcoming;
    end
    needs <= needs_next;
    last_issued <= last_issued_next;
  end

  assign running = state == STATE_RUNNING;
  assign finished = running & last_issued & ~|pending;
  assign free = state == STATE_FREE;

  // decode result buses
  assign fma_target = (fma_valid && fma_kind == KIND_FMA && fma_tag.context_index == CONTEXT_WIDTH'(INDEX))
                    ? 9'(1) << fma_tag.destination : '0;
  assign exp_target = (exp_valid && exp_tag.context_index == CONTEXT_WIDTH'(INDEX))
                    ? 9'(1) << exp_tag.destination : '0;
  assign divide_target = (divide_valid && divide_tag.context_index == CONTEXT_WIDTH'(INDEX))
                       ? 9'(1) << divide_tag.destination : '0;
  assign result_target = fma_target | exp_target | divide_target;
  assign issue_target = issue ? 9'(1) << operation.destination : '0;

  // next control state
  always_comb begin
    state_next = state;
    if (accept) begin
      state_next = STATE_LOADING;
    end else if (load_second) begin
      state_next = STATE_RUNNING;
    end else if (retire_done) begin
      state_next = STATE_FREE;
    end
  end

  assign pending_next = (pending | issue_target) & ~result_target;
  assign needs_next = (accept || issue) ? upcoming_needs : needs;
  assign last_issued_next = (accept || issue) ? upcoming_pc == PC_WIDTH'(OPERATION_COUNT) : last_issued;

  // control state
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_FREE;
      pc <= '0;
      pending <= '0;
    end else begin
      state <= state_next;
      if (accept) begin
        pc <= '0;
      end else if (!load_second && !retire_done && issue) begin
        pc <= pc + PC_WIDTH'(1);
      end
      pending <= pending_next;
    end
  end

  // Register the ready flag from the next state, so that the pick starts
  // from a flop. It equals the flag formed from the current state.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= state_next == STATE_RUNNING && !last_issued_next && !(|(needs_next & pending_next));
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      limb <= accept_limb;
    end
  end

  // select operands
  always_comb begin
    case (operation.source_a)
      SRC_H: operand_a = h;
      SRC_H0: operand_a = h0;
      SRC_MIRR: operand_a = mirr;
      SRC_PHI: operand_a = phi;
      SRC_Q: operand_a = q;
      SRC_K: operand_a = k;
      SRC_X: operand_a = x;
      SRC_T: operand_a = t;
      SRC_R: operand_a = r;
      default: operand_a = FP_ZERO;
    endcase
    operand_a[31] = operand_a[31] & ~operation.absolute_a;
  end

  always_comb begin
    case (operation.source_b)
      SRC_P0: operand_b = p0;
      SRC_P1: operand_b = p1;
      SRC_P2: operand_b = p2;
      SRC_P4: operand_b = p4;
      SRC_P5: operand_b = p5;
      SRC_P6: operand_b = p6;
      SRC_P8: operand_b = p8;
      SRC_P9: operand_b = p9;
      SRC_P10: operand_b = p10;
      SRC_ONE: operand_b = FP_ONE;
      SRC_PHI: operand_b = phi;
      SRC_K: operand_b = k;
      SRC_T: operand_b = t;
      default: operand_b = FP_ZERO;
    endcase
    operand_b[31] = operand_b[31] ^ operation.negate_b;
  end

  always_comb begin
    case (operation.source_c)
      SRC_ZERO: operand_c = FP_ZERO;
      SRC_ONE: operand_c = FP_ONE;
      SRC_P2: operand_c = p2;
      SRC_P3: operand_c = p3;
      SRC_P8: operand_c = p8;
      SRC_H: operand_c = h;
      SRC_MIRR: operand_c = mirr;
      SRC_Q: operand_c = q;
      SRC_K: operand_c = k;
      SRC_R: operand_c = r;
      default: operand_c = FP_ZERO;
    endcase
    operand_c[31] = operand_c[31] ^ operation.negate_c;
  end

  always_comb begin
    case (operation.source_dividend)
      SRC_TWO: dividend = FP_TWO;
      SRC_R: dividend = r;
      SRC_P7: dividend = p7;
      default: dividend = FP_ZERO;
    endcase
  end

  assign kind = operation.kind;
  assign destination = operation.destination;

  // gate working registers
  logic h_clock;
  logic h0_clock;
  logic mirr_clock;
  logic phi_clock;
  logic q_clock;
  logic k_clock;
  logic x_clock;
  logic t_clock;
  logic r_clock;
  logic first_clock;
  logic second_clock;

  clock_gate u_gate_h (
    .clock(core_clk),
    .enable(fma_target[REG_H] | load_first),
    .test_enable(scan_en),
    .gated_clock(h_clock)
  );

  clock_gate u_gate_h0 (
    .clock(core_clk),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clock(h0_clock)
  );

  clock_gate u_gate_mirr (
    .clock(core_clk),
    .enable(fma_target[REG_MIRR] | load_second),
    .test_enable(scan_en),
    .gated_clock(mirr_clock)
  );

  clock_gate u_gate_phi (
    .clock(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(phi_clock)
  );

  clock_gate u_gate_q (
    .clock(core_clk),
    .enable(fma_target[REG_Q] | load_first),
    .test_enable(scan_en),
    .gated_clock(q_clock)
  );

  clock_gate u_gate_k (
    .clock(core_clk),
    .enable(fma_target[REG_K]),
    .test_enable(scan_en),
    .gated_clock(k_clock)
  );

  clock_gate u_gate_x (
    .clock(core_clk),
    .enable(exp_target[REG_X] | divide_target[REG_X]),
    .test_enable(scan_en),
    .gated_clock(x_clock)
  );

  clock_gate u_gate_t (
    .clock(core_clk),
    .enable(fma_target[REG_T] | divide_target[REG_T]),
    .test_enable(scan_en),
    .gated_clock(t_clock)
  );

  clock_gate u_gate_r (
    .clock(core_clk),
    .enable(fma_target[REG_R]),
    .test_enable(scan_en),
    .gated_clock(r_clock)
  );

  clock_gate u_gate_first (
    .clock(core_clk),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  clock_gate u_gate_second (
    .clock(core_clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clock(second_clock)
  );

  // write working registers
  always_ff @(posedge h_clock) begin
    h <= load_first ? state_word[31:0] : fma_result;
  end

  always_ff @(posedge h0_clock) begin
    h0 <= state_word[31:0];
  end

  always_ff @(posedge mirr_clock) begin
    mirr <= load_second ? state_word[31:0] : fma_result;
  end

  always_ff @(posedge phi_clock) begin
    phi <= accept_flux;
  end

  always_ff @(posedge q_clock) begin
    q <= load_first ? state_word[63:32] : fma_result;
  end

  always_ff @(posedge k_clock) begin
    k <= fma_result;
  end

  always_ff @(posedge x_clock) begin
    x <= divide_target[REG_X] ? divide_result : exp_result;
  end

  always_ff @(posedge t_clock) begin
    t <= divide_target[REG_T] ? divide_result : fma_result;
  end

  always_ff @(posedge r_clock) begin
    r <= fma_result;
  end

  // write parameters
  always_ff @(posedge first_clock) begin
    p0 <= param0_word[31:0];
    p1 <= param0_word[63:32];
    p4 <= param1_word[31:0];
    p5 <= param1_word[63:32];
    p8 <= param2_word[31:0];
    p9 <= param2_word[63:32];
  end

  always_ff @(posedge second_clock) begin
    p2 <= param0_word[31:0];
    p3 <= param0_word[63:32];
    p6 <= param1_word[31:0];
    p7 <= param1_word[63:32];
    p10 <= param2_word[31:0];
  end

  // retire values
  assign field = h;
  assign magnetization = r;
  assign irreversible = mirr;
  assign flux = phi;
  assign conductance = t;
  assign current = k;

  // check scoreboard and limb life cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!accept || state == STATE_FREE);
      assert (!(load_first || load_second) || state == STATE_LOADING);
      assert (!issue || ready);
      assert ((issue_target & pending) == '0);
      assert ((result_target & ~pending) == '0);
      assert (!retire_done || (finished && pc == PC_WIDTH'(OPERATION_COUNT)));
      assert ((fma_target & exp_target) == '0);
      assert ((fma_target & divide_target) == '0);
      assert ((exp_target & divide_target) == '0);
      assert (!(load_first || load_second || accept) || result_target == '0);
    end
  end

endmodule
