// Coupling unit

module hme_coupling (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        step_start,
  input  logic [3:0]  step_cores,
  input  logic [31:0] step_half_dt,
  input  logic        state_bank,
  input  logic        norton_bank,

  input  logic        volt_beat_valid,
  input  logic [63:0] volt_beat_data,
  output logic        volt_beat_ready,

  output logic        flux_valid,
  output logic [4:0]  flux_limb,
  output logic [31:0] flux_value,
  input  logic        flux_ready,

  input  logic        retire_valid,
  input  logic [4:0]  retire_limb,
  input  logic [31:0] retire_g,
  input  logic [31:0] retire_j,
  output logic        retire_ready,

  input  logic        norton_read_request,
  input  logic [5:0]  norton_read_winding,
  output logic        norton_read_done,
  output logic [63:0] norton_read_data,

  output logic [3:0]  cores_complete,
  output logic        sums_done,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [3:0]  host_select,
  input  logic [7:0]  host_address,
  input  logic [63:0] host_write_data,
  input  logic [63:0] host_write_mask,
  output logic        host_done,
  output logic [63:0] host_read_data
);

  localparam logic [1:0] OP_LAMBDA = 2'd0;
  localparam logic [1:0] OP_FLUX = 2'd1;
  localparam logic [1:0] OP_HISTORY = 2'd2;

  localparam int LANE_A_TAG = 10;
  localparam int LANE_B_TAG = 8;

  localparam logic [2:0] TARGET_NONE = 3'd0;
  localparam logic [2:0] TARGET_WINDING = 3'd1;
  localparam logic [2:0] TARGET_COUPLING0 = 3'd2;
  localparam logic [2:0] TARGET_COUPLING1 = 3'd3;
  localparam logic [2:0] TARGET_NORTON = 3'd4;

  //--------------------------------------------------------------------------
  // Memory pins and capture registers
  //--------------------------------------------------------------------------

  logic [1:0]  winding_enable;
  logic [1:0]  winding_write;
  logic [5:0]  winding_address [2];
  logic [63:0] winding_write_data;
  logic [63:0] winding_write_mask;
  logic [63:0] winding_read_data [2];
  wire [63:0] winding_capture [2];
  logic [1:0]  winding_capture_load;

  logic [1:0]  coupling_enable;
  logic [1:0]  coupling_write;
  logic [5:0]  coupling_address [2];
  logic [63:0] coupling_write_data;
  logic [63:0] coupling_write_mask;
  logic [63:0] coupling_read_data [2];
  wire [63:0] coupling_capture [2];
  logic [1:0]  coupling_capture_load;

  logic [1:0]  norton_enable;
  logic [1:0]  norton_write;
  logic [5:0]  norton_address [2];
  logic [63:0] norton_write_data;
  logic [63:0] norton_read_data_macro [2];
  wire [63:0] norton_capture [2];
  logic [1:0]  norton_capture_load;

  sram_64x64 u_winding_state0 (
    .clock(core_clk),
    .enable(winding_enable[0]),
    .write(winding_write[0]),
    .address(winding_address[0]),
    .write_data(winding_write_data),
    .write_mask(winding_write_mask),
    .read_data(winding_read_data[0])
  );

  sram_64x64 u_winding_state1 (
    .clock(core_clk),
    .enable(winding_enable[1]),
    .write(winding_write[1]),
    .address(winding_address[1]),
    .write_data(winding_write_data),
    .write_mask(winding_write_mask),
    .read_data(winding_read_data[1])
  );

  sram_64x64 u_coupling0 (
    .clock(core_clk),
    .enable(coupling_enable[0]),
    .write(coupling_write[0]),
    .address(coupling_address[0]),
    .write_data(coupling_write_data),
    .write_mask(coupling_write_mask),
    .read_data(coupling_read_data[0])
  );

  sram_64x64 u_coupling1 (
    .clock(core_clk),
    .enable(coupling_enable[1]),
    .write(coupling_write[1]),
    .address(coupling_address[1]),
    .write_data(coupling_write_data),
    .write_mask(coupling_write_mask),
    .read_data(coupling_read_data[1])
  );

  sram_64x64 u_norton0 (
    .clock(core_clk),
    .enable(norton_enable[0]),
    .write(norton_write[0]),
    .address(norton_address[0]),
    .write_data(norton_write_data),
    .write_mask({64{1'b1}}),
    .read_data(norton_read_data_macro[0])
  );

  sram_64x64 u_norton1 (
    .clock(core_clk),
    .enable(norton_enable[1]),
    .write(norton_write[1]),
    .address(norton_address[1]),
    .write_data(norton_write_data),
    .write_mask({64{1'b1}}),
    .read_data(norton_read_data_macro[1])
  );

  // mark reads for capture
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      winding_capture_load <= '0;
      coupling_capture_load <= '0;
      norton_capture_load <= '0;
    end else begin
      winding_capture_load <= winding_enable & ~winding_write;
      coupling_capture_load <= coupling_enable & ~coupling_write;
      norton_capture_load <= norton_enable & ~norton_write;
    end
  end

  // capture read data at the macro pins
  for (genvar m = 0; m < 2; m++) begin : gen_capture
    logic winding_capture_clock;
    logic coupling_capture_clock;
    logic norton_capture_clock;

    clock_gate u_winding_capture_gate (
      .clock(core_clk),
      .enable(winding_capture_load[m]),
      .test_enable(scan_en),
      .gated_clock(winding_capture_clock)
    );

    clock_gate u_coupling_capture_gate (
      .clock(core_clk),
      .enable(coupling_capture_load[m]),
      .test_enable(scan_en),
      .gated_clock(coupling_capture_clock)
    );

    clock_gate u_norton_capture_gate (
      .clock(core_clk),
      .enable(norton_capture_load[m]),
      .test_enable(scan_en),
      .gated_clock(norton_capture_clock)
    );

    logic [63:0] winding_word;
    logic [63:0] coupling_word;
    logic [63:0] norton_word;

    always_ff @(posedge winding_capture_clock) begin
      winding_word <= winding_read_data[m];
    end

    always_ff @(posedge coupling_capture_clock) begin
      coupling_word <= coupling_read_data[m];
    end

    always_ff @(posedge norton_capture_clock) begin
      norton_word <= norton_read_data_macro[m];
    end

    assign winding_capture[m] = winding_word;
    assign coupling_capture[m] = coupling_word;
    assign norton_capture[m] = norton_word;
  end

  //--------------------------------------------------------------------------
  // Lane A intake and flux
  //--------------------------------------------------------------------------

  logic       lane_a_active;
  logic [2:0] lane_a_core;
  logic       lane_a_rounds;
  logic [2:0] lane_a_index;
  logic [2:0] lane_a_step;

  logic a_is_lambda;
  logic a_is_flux;
  logic a_is_history;
  logic a_is_gap;
  logic a_needs_beat;
  logic a_final_flux;
  logic a_go;
  logic a_issue;
  logic a_core_last;
  logic a_winding_read;
  logic a_coupling_read;
  logic [1:0] a_op;

  logic [2:0] flux_reserved;
  logic       flux_pop;

  // A core takes eight lambda slots and then eight rounds of six slots: four
  // flux terms, one history term and an idle slot. The idle slot lets each
  // flux term come back from the lane before the next term of its chain.
  assign a_is_lambda = lane_a_active & ~lane_a_rounds;
  assign a_is_flux = lane_a_active & lane_a_rounds & ~lane_a_step[2];
  assign a_is_history = lane_a_active & lane_a_rounds & (lane_a_step == 3'd4);
  assign a_is_gap = lane_a_active & lane_a_rounds & (lane_a_step == 3'd5);
  assign a_needs_beat = a_is_lambda & ~lane_a_index[0];
  assign a_final_flux = a_is_flux & (lane_a_index == 3'd7);
  assign a_core_last = ({1'b0, lane_a_core} + 4'd1) == step_cores;

  // stall on a missing beat or a full flux queue
  assign a_go = lane_a_active
              & (~a_needs_beat | volt_beat_valid)
              & (~a_final_flux | ~flux_reserved[2]);
  assign a_issue = a_go & ~a_is_gap;
  assign a_winding_read = a_issue & a_is_lambda;
  assign a_coupling_read = a_issue & a_is_flux;

  assign volt_beat_ready = a_needs_beat;

  always_comb begin
    a_op = OP_LAMBDA;
    if (a_is_flux) begin
      a_op = OP_FLUX;
    end
    if (a_is_history) begin
      a_op = OP_HISTORY;
    end
  end

  // advance the slot
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_a_active <= 1'b0;
      lane_a_core <= '0;
      lane_a_rounds <= 1'b0;
      lane_a_index <= '0;
      lane_a_step <= '0;
    end else if (step_start) begin
      lane_a_active <= 1'b1;
      lane_a_core <= '0;
      lane_a_rounds <= 1'b0;
      lane_a_index <= '0;
      lane_a_step <= '0;
    end else if (a_go) begin
      if (!lane_a_rounds) begin
        lane_a_index <= lane_a_index + 3'd1;
        if (lane_a_index == 3'd7) begin
          lane_a_rounds <= 1'b1;
          lane_a_step <= '0;
        end
      end else if (lane_a_index == 3'd7 && lane_a_step == 3'd4) begin
        lane_a_rounds <= 1'b0;
        lane_a_index <= '0;
        lane_a_step <= '0;
        lane_a_core <= lane_a_core + 3'd1;
        if (a_core_last) begin
          lane_a_active <= 1'b0;
        end
      end else if (lane_a_step == 3'd5) begin
        lane_a_step <= '0;
        lane_a_index <= lane_a_index + 3'd1;
      end else begin
        lane_a_step <= lane_a_step + 3'd1;
      end
    end
  end

  // store the voltages of a beat
  wire [63:0] voltage_pair [4];

  for (genvar p = 0; p < 4; p++) begin : gen_voltage
    logic        voltage_clock;
    logic [63:0] voltages;
    logic        voltage_load;

    assign voltage_load = a_needs_beat & volt_beat_valid & (lane_a_index[2:1] == p);

    clock_gate u_voltage_gate (
      .clock(core_clk),
      .enable(voltage_load),
      .test_enable(scan_en),
      .gated_clock(voltage_clock)
    );

    always_ff @(posedge voltage_clock) begin
      voltages <= volt_beat_data;
    end

    assign voltage_pair[p] = voltages;
  end

  // lane A pipeline to the operand stage
  logic       a_s1_valid;
  logic       a_s2_valid;
  logic       a_s3_valid;
  logic [9:0] a_s1_tag;
  logic [9:0] a_s2_tag;
  logic [9:0] a_s3_tag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      a_s1_valid <= 1'b0;
      a_s2_valid <= 1'b0;
      a_s3_valid <= 1'b0;
    end else begin
      a_s1_valid <= a_issue;
      a_s2_valid <= a_s1_valid;
      a_s3_valid <= a_s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    a_s1_tag <= {a_op, lane_a_core, lane_a_index, lane_a_step[1:0]};
    a_s2_tag <= a_s1_tag;
    a_s3_tag <= a_s2_tag;
  end

  // lane A operands
  logic [1:0]  a_s3_op;
  logic [2:0]  a_s3_index;
  logic [1:0]  a_s3_limb;
  logic [31:0] a_s3_voltage;
  logic [31:0] a_s3_coefficient;
  logic [31:0] a_s3_phi;
  logic [31:0] a_next_a;
  logic [31:0] a_next_b;
  logic [31:0] a_next_c;

  wire [31:0] lambda [8];
  wire [31:0] phi [4];
  logic        result_a_valid;
  logic [31:0] result_a;
  logic [9:0]  result_a_tag;
  logic        phi_bypass;

  assign a_s3_op = a_s3_tag[9:8];
  assign a_s3_index = a_s3_tag[4:2];
  assign a_s3_limb = a_s3_tag[1:0];
  assign a_s3_voltage = a_s3_index[0] ? voltage_pair[a_s3_index[2:1]][63:32]
                                      : voltage_pair[a_s3_index[2:1]][31:0];
  assign a_s3_coefficient = a_s3_index[0] ? coupling_capture[a_s3_index[2]][63:32]
                                          : coupling_capture[a_s3_index[2]][31:0];

  // forward the chain term when it was produced six cycles back
  assign phi_bypass = result_a_valid
                    & (result_a_tag[9:8] == OP_FLUX)
                    & (result_a_tag[1:0] == a_s3_limb);
  assign a_s3_phi = phi_bypass ? result_a : phi[a_s3_limb];

  always_comb begin
    a_next_a = step_half_dt;
    a_next_b = a_s3_voltage;
    a_next_c = winding_capture[state_bank][63:32];
    case (a_s3_op)
      OP_FLUX: begin
        a_next_a = a_s3_coefficient;
        a_next_b = lambda[a_s3_index];
        a_next_c = (a_s3_index == 3'd0) ? 32'h0000_0000 : a_s3_phi;
      end
      OP_HISTORY: begin
        a_next_c = lambda[a_s3_index];
      end
      default: begin
      end
    endcase
  end

  logic                  lane_a_in_valid;
  logic [31:0]           lane_a_in_a;
  logic [31:0]           lane_a_in_b;
  logic [31:0]           lane_a_in_c;
  logic [LANE_A_TAG-1:0] lane_a_in_tag;
  logic                  lane_a_operand_clock;

  clock_gate u_lane_a_operand_gate (
    .clock(core_clk),
    .enable(a_s3_valid),
    .test_enable(scan_en),
    .gated_clock(lane_a_operand_clock)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_a_in_valid <= 1'b0;
    end else begin
      lane_a_in_valid <= a_s3_valid;
    end
  end

  always_ff @(posedge lane_a_operand_clock) begin
    lane_a_in_a <= a_next_a;
    lane_a_in_b <= a_next_b;
    lane_a_in_c <= a_next_c;
    lane_a_in_tag <= a_s3_tag;
  end

  logic                  lane_a_out_valid;
  logic [31:0]           lane_a_out_result;
  logic [LANE_A_TAG-1:0] lane_a_out_tag;

  hme_fma #(
    .TAG_WIDTH(LANE_A_TAG)
  ) u_lane_a (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(lane_a_in_valid),
    .in_a(lane_a_in_a),
    .in_b(lane_a_in_b),
    .in_c(lane_a_in_c),
    .in_tag(lane_a_in_tag),
    .out_valid(lane_a_out_valid),
    .out_result(lane_a_out_result),
    .out_tag(lane_a_out_tag)
  );

  // register the lane A result
  logic result_a_clock;

  clock_gate u_result_a_gate (
    .clock(core_clk),
    .enable(lane_a_out_valid),
    .test_enable(scan_en),
    .gated_clock(result_a_clock)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_a_valid <= 1'b0;
    end else begin
      result_a_valid <= lane_a_out_valid;
    end
  end

  always_ff @(posedge result_a_clock) begin
    result_a <= lane_a_out_result;
    result_a_tag <= lane_a_out_tag;
  end

  // write back the lane A result
  logic [1:0] result_a_op;
  logic [2:0] result_a_core;
  logic [2:0] result_a_index;
  logic [1:0] result_a_limb;
  logic       lambda_write;
  logic       phi_write;
  logic       flux_push;
  logic       winding_datapath_write;

  assign result_a_op = result_a_tag[9:8];
  assign result_a_core = result_a_tag[7:5];
  assign result_a_index = result_a_tag[4:2];
  assign result_a_limb = result_a_tag[1:0];
  assign lambda_write = result_a_valid & (result_a_op == OP_LAMBDA);
  assign phi_write = result_a_valid & (result_a_op == OP_FLUX);
  assign flux_push = phi_write & (result_a_index == 3'd7);
  assign winding_datapath_write = result_a_valid & (result_a_op == OP_HISTORY);

  for (genvar w = 0; w < 8; w++) begin : gen_lambda
    logic        lambda_clock;
    logic [31:0] value;
    logic        lambda_load;

    assign lambda_load = lambda_write & (result_a_index == w);

    clock_gate u_lambda_gate (
      .clock(core_clk),
      .enable(lambda_load),
      .test_enable(scan_en),
      .gated_clock(lambda_clock)
    );

    always_ff @(posedge lambda_clock) begin
      value <= result_a;
    end

    assign lambda[w] = value;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_phi
    logic        phi_clock;
    logic [31:0] value;
    logic        phi_load;

    assign phi_load = phi_write & (result_a_limb == i);

    clock_gate u_phi_gate (
      .clock(core_clk),
      .enable(phi_load),
      .test_enable(scan_en),
      .gated_clock(phi_clock)
    );

    always_ff @(posedge phi_clock) begin
      value <= result_a;
    end

    assign phi[i] = value;
  end

  // flux queue
  wire [36:0] flux_entry [4];
  logic [1:0]  flux_write_pointer;
  logic [1:0]  flux_read_pointer;
  logic [2:0]  flux_count;

  for (genvar e = 0; e < 4; e++) begin : gen_flux_queue
    logic        flux_entry_clock;
    logic [36:0] entry;
    logic        flux_entry_load;

    assign flux_entry_load = flux_push & (flux_write_pointer == e);

    clock_gate u_flux_entry_gate (
      .clock(core_clk),
      .enable(flux_entry_load),
      .test_enable(scan_en),
      .gated_clock(flux_entry_clock)
    );

    always_ff @(posedge flux_entry_clock) begin
      entry <= {result_a_core, result_a_limb, result_a};
    end

    assign flux_entry[e] = entry;
  end

  assign flux_valid = (flux_count != 3'd0);
  assign flux_limb = flux_entry[flux_read_pointer][36:32];
  assign flux_value = flux_entry[flux_read_pointer][31:0];
  assign flux_pop = flux_valid & flux_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flux_write_pointer <= '0;
      flux_read_pointer <= '0;
      flux_count <= '0;
      flux_reserved <= '0;
    end else begin
      if (flux_push) begin
        flux_write_pointer <= flux_write_pointer + 2'd1;
      end
      if (flux_pop) begin
        flux_read_pointer <= flux_read_pointer + 2'd1;
      end
      flux_count <= flux_count + {2'b00, flux_push} - {2'b00, flux_pop};
      flux_reserved <= flux_reserved + {2'b00, a_issue & a_final_flux} - {2'b00, flux_pop};
    end
  end

  //--------------------------------------------------------------------------
  // Lane B Norton sums
  //--------------------------------------------------------------------------

  // retire slots
  logic [1:0]  retire_slot_valid;
  logic        retire_write_slot;
  logic        norton_slot;
  wire [4:0] retire_slot_limb [2];
  wire [31:0] retire_slot_g [2];
  wire [31:0] retire_slot_j [2];
  logic        retire_take;
  logic        b_s3_free;
  logic        b_s3_slot;

  assign retire_ready = ~retire_slot_valid[retire_write_slot];
  assign retire_take = retire_valid & retire_ready;

  for (genvar s = 0; s < 2; s++) begin : gen_retire_slot
    logic        retire_slot_clock;
    logic [4:0]  limb;
    logic [31:0] conductance;
    logic [31:0] current;
    logic        retire_slot_load;

    assign retire_slot_load = retire_take & (retire_write_slot == s);

    clock_gate u_retire_slot_gate (
      .clock(core_clk),
      .enable(retire_slot_load),
      .test_enable(scan_en),
      .gated_clock(retire_slot_clock)
    );

    always_ff @(posedge retire_slot_clock) begin
      limb <= retire_limb;
      conductance <= retire_g;
      current <= retire_j;
    end

    assign retire_slot_limb[s] = limb;
    assign retire_slot_g[s] = conductance;
    assign retire_slot_j[s] = current;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retire_slot_valid <= '0;
      retire_write_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (retire_take && retire_write_slot == 1'(s)) begin
          retire_slot_valid[s] <= 1'b1;
        end else if (b_s3_free && b_s3_slot == 1'(s)) begin
          retire_slot_valid[s] <= 1'b0;
        end
      end
      if (retire_take) begin
        retire_write_slot <= ~retire_write_slot;
      end
    end
  end

  // lane B issue
  logic [2:0] norton_position;
  logic       norton_second;
  logic [4:0] b_limb;
  logic       b_active;
  logic       b_reads;
  logic       b_go;
  logic       b_coupling_read;
  logic       b_norton_read;
  logic       b_norton_hold;
  logic       b_last;
  logic       norton_write_now;

  assign b_limb = retire_slot_limb[norton_slot];
  assign b_active = retire_slot_valid[norton_slot];
  assign b_reads = (b_limb[1:0] != 2'd0);
  assign b_last = norton_second & (norton_position == 3'd7);

  // Read coefficients and old sums on the conductance issue. The next limb
  // of a core reads a word at least sixteen issues after this limb read it,
  // so this limb's write of the word, ten cycles after its read, has landed.
  assign b_go = b_active
              & (norton_second
                 | (~(a_coupling_read & (lane_a_index[2] == norton_position[2]))
                    & ~(b_reads & norton_write_now)));
  assign b_coupling_read = b_go & ~norton_second;
  assign b_norton_read = b_go & ~norton_second & b_reads;

  // hold the Norton capture for the current issue
  assign b_norton_hold = b_active & norton_second & b_reads;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      norton_slot <= 1'b0;
      norton_position <= '0;
      norton_second <= 1'b0;
    end else if (b_go) begin
      norton_second <= ~norton_second;
      if (norton_second) begin
        norton_position <= norton_position + 3'd1;
      end
      if (b_last) begin
        norton_slot <= ~norton_slot;
      end
    end
  end

  // lane B pipeline to the operand stage
  logic       b_s1_valid;
  logic       b_s2_valid;
  logic       b_s3_valid;
  logic [11:0] b_s1_tag;
  logic [11:0] b_s2_tag;
  logic [11:0] b_s3_tag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      b_s1_valid <= 1'b0;
      b_s2_valid <= 1'b0;
      b_s3_valid <= 1'b0;
    end else begin
      b_s1_valid <= b_go;
      b_s2_valid <= b_s1_valid;
      b_s3_valid <= b_s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    b_s1_tag <= {b_last, norton_slot, b_reads, norton_second, norton_position, b_limb};
    b_s2_tag <= b_s1_tag;
    b_s3_tag <= b_s2_tag;
  end

  // lane B operands
  logic        b_s3_last;
  logic        b_s3_reads;
  logic        b_s3_second;
  logic [2:0]  b_s3_position;
  logic [4:0]  b_s3_limb;
  logic [31:0] b_next_a;
  logic [31:0] b_next_b;
  logic [31:0] b_next_c;
  logic        b_core_last;

  assign b_s3_last = b_s3_tag[11];
  assign b_s3_slot = b_s3_tag[10];
  assign b_s3_reads = b_s3_tag[9];
  assign b_s3_second = b_s3_tag[8];
  assign b_s3_position = b_s3_tag[7:5];
  assign b_s3_limb = b_s3_tag[4:0];
  assign b_s3_free = b_s3_valid & b_s3_last;
  assign b_core_last = (b_s3_limb[1:0] == 2'd3) & (b_s3_position == 3'd7);

  assign b_next_a = b_s3_position[0] ? coupling_capture[b_s3_position[2]][63:32]
                                     : coupling_capture[b_s3_position[2]][31:0];

  always_comb begin
    b_next_b = retire_slot_g[b_s3_slot];
    b_next_c = norton_capture[norton_bank][31:0];
    if (b_s3_second) begin
      b_next_b = retire_slot_j[b_s3_slot];
      b_next_c = norton_capture[norton_bank][63:32];
    end
    if (!b_s3_reads) begin
      b_next_c = 32'h0000_0000;
    end
  end

  logic                  lane_b_in_valid;
  logic [31:0]           lane_b_in_a;
  logic [31:0]           lane_b_in_b;
  logic [31:0]           lane_b_in_c;
  logic [LANE_B_TAG-1:0] lane_b_in_tag;
  logic                  lane_b_coefficient_clock;
  logic                  lane_b_operand_clock;

  // the history-current issue reuses the coefficient of the conductance issue
  clock_gate u_lane_b_coefficient_gate (
    .clock(core_clk),
    .enable(b_s3_valid & ~b_s3_second),
    .test_enable(scan_en),
    .gated_clock(lane_b_coefficient_clock)
  );

  clock_gate u_lane_b_operand_gate (
    .clock(core_clk),
    .enable(b_s3_valid),
    .test_enable(scan_en),
    .gated_clock(lane_b_operand_clock)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_b_in_valid <= 1'b0;
    end else begin
      lane_b_in_valid <= b_s3_valid;
    end
  end

  always_ff @(posedge lane_b_coefficient_clock) begin
    lane_b_in_a <= b_next_a;
  end

  always_ff @(posedge lane_b_operand_clock) begin
    lane_b_in_b <= b_next_b;
    lane_b_in_c <= b_next_c;
    lane_b_in_tag <= {b_s3_second, b_s3_limb[4:2], b_s3_position, b_core_last};
  end

  logic                  lane_b_out_valid;
  logic [31:0]           lane_b_out_result;
  logic [LANE_B_TAG-1:0] lane_b_out_tag;

  hme_fma #(
    .TAG_WIDTH(LANE_B_TAG)
  ) u_lane_b (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .in_valid(lane_b_in_valid),
    .in_a(lane_b_in_a),
    .in_b(lane_b_in_b),
    .in_c(lane_b_in_c),
    .in_tag(lane_b_in_tag),
    .out_valid(lane_b_out_valid),
    .out_result(lane_b_out_result),
    .out_tag(lane_b_out_tag)
  );

  // write the Norton word straight from the lane output
  logic       norton_g_load;
  logic       norton_j_load;
  logic [5:0] norton_write_winding;
  logic       norton_g_clock;
  logic       norton_j_clock;

  assign norton_g_load = lane_b_out_valid & ~lane_b_out_tag[7];
  assign norton_j_load = lane_b_out_valid & lane_b_out_tag[7];
  assign norton_write_now = norton_j_load;
  assign norton_write_winding = lane_b_out_tag[6:1];

  clock_gate u_norton_g_gate (
    .clock(core_clk),
    .enable(norton_g_load),
    .test_enable(scan_en),
    .gated_clock(norton_g_clock)
  );

  clock_gate u_norton_j_gate (
    .clock(core_clk),
    .enable(norton_j_load),
    .test_enable(scan_en),
    .gated_clock(norton_j_clock)
  );

  logic [31:0] norton_write_g;
  logic [31:0] norton_write_j;

  always_ff @(posedge norton_g_clock) begin
    norton_write_g <= lane_b_out_result;
  end

  always_ff @(posedge norton_j_clock) begin
    norton_write_j <= lane_b_out_result;
  end

  assign norton_write_data = {norton_write_j, norton_write_g};

  // count completed cores
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cores_complete <= '0;
    end else if (step_start) begin
      cores_complete <= '0;
    end else if (norton_j_load && lane_b_out_tag[0]) begin
      cores_complete <= cores_complete + 4'd1;
    end
  end

  assign sums_done = (cores_complete == step_cores);

  //--------------------------------------------------------------------------
  // Norton reads of the solver port
  //--------------------------------------------------------------------------

  logic [5:0] port_queue [2];
  logic [1:0] port_queue_count;
  logic       port_queue_head;
  logic       port_pending;
  logic [5:0] port_winding;
  logic       port_go;
  logic       port_s1_valid;
  logic       port_s2_valid;
  logic       port_s3_valid;

  assign port_pending = (port_queue_count != 2'd0) | norton_read_request;
  assign port_winding = (port_queue_count != 2'd0) ? port_queue[port_queue_head] : norton_read_winding;
  assign port_go = port_pending & ~norton_write_now & ~b_norton_read & ~b_norton_hold;

  // queue requests that wait for a free cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_queue_count <= '0;
      port_queue_head <= 1'b0;
    end else begin
      port_queue_count <= port_queue_count
                        + {1'b0, norton_read_request & ~(port_queue_count == 2'd0 && port_go)}
                        - {1'b0, (port_queue_count != 2'd0) & port_go};
      if (port_queue_count != 2'd0 && port_go) begin
        port_queue_head <= ~port_queue_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (norton_read_request && !(port_queue_count == 2'd0 && port_go)) begin
      port_queue[port_queue_head ^ port_queue_count[0]] <= norton_read_winding;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_s1_valid <= 1'b0;
      port_s2_valid <= 1'b0;
      port_s3_valid <= 1'b0;
    end else begin
      port_s1_valid <= port_go;
      port_s2_valid <= port_s1_valid;
      port_s3_valid <= port_s2_valid;
    end
  end

  assign norton_read_done = port_s3_valid;
  assign norton_read_data = norton_capture[norton_bank];

  //--------------------------------------------------------------------------
  // Host port
  //--------------------------------------------------------------------------

  logic [2:0] host_target;
  logic       host_busy;
  logic       host_free;
  logic       host_go;
  logic       host_s1_valid;
  logic       host_s2_valid;
  logic       host_s3_valid;
  logic [3:0] host_s1_source;
  logic [3:0] host_s2_source;
  logic [3:0] host_s3_source;
  logic       winding_host_access;
  logic       coupling_host_access;
  logic       norton_host_read;

  always_comb begin
    case (host_select)
      4'd0: host_target = TARGET_WINDING;
      4'd1: host_target = TARGET_COUPLING0;
      4'd2: host_target = TARGET_COUPLING1;
      4'd3: host_target = TARGET_NORTON;
      default: host_target = TARGET_NONE;
    endcase
  end

  // serve the host in a cycle that the datapath leaves free
  always_comb begin
    host_free = 1'b1;
    case (host_target)
      TARGET_WINDING: host_free = ~a_winding_read & ~(host_write & winding_datapath_write);
      TARGET_COUPLING0: host_free = ~(a_coupling_read & ~lane_a_index[2])
                                  & ~(b_coupling_read & ~norton_position[2]);
      TARGET_COUPLING1: host_free = ~(a_coupling_read & lane_a_index[2])
                                  & ~(b_coupling_read & norton_position[2]);
      default: host_free = 1'b1;
    endcase
  end

  assign host_busy = host_s1_valid | host_s2_valid | host_s3_valid;
  assign host_go = host_request & ~host_busy & host_free;
  assign winding_host_access = host_go & (host_target == TARGET_WINDING);
  assign coupling_host_access = host_go & ((host_target == TARGET_COUPLING0) | (host_target == TARGET_COUPLING1));
  assign norton_host_read = host_go & (host_target == TARGET_NORTON) & ~host_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      host_s1_valid <= 1'b0;
      host_s2_valid <= 1'b0;
      host_s3_valid <= 1'b0;
    end else begin
      host_s1_valid <= host_go;
      host_s2_valid <= host_s1_valid;
      host_s3_valid <= host_s2_valid;
    end
  end

  // remember which capture register answers
  always_ff @(posedge core_clk) begin
    host_s1_source <= {host_target, (host_target == TARGET_NORTON) ? ~norton_bank : state_bank};
    host_s2_source <= host_s1_source;
    host_s3_source <= host_s2_source;
  end

  assign host_done = host_s3_valid;

  always_comb begin
    case (host_s3_source[3:1])
      TARGET_WINDING: host_read_data = winding_capture[host_s3_source[0]];
      TARGET_COUPLING0: host_read_data = coupling_capture[0];
      TARGET_COUPLING1: host_read_data = coupling_capture[1];
      TARGET_NORTON: host_read_data = norton_capture[host_s3_source[0]];
      default: host_read_data = '0;
    endcase
  end

  //--------------------------------------------------------------------------
  // Memory pin registers
  //--------------------------------------------------------------------------

  // winding state pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      winding_enable <= '0;
      winding_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        winding_enable[m] <= 1'b0;
        winding_write[m] <= 1'b0;
        if (1'(m) == state_bank) begin
          if (a_winding_read) begin
            winding_enable[m] <= 1'b1;
          end else if (winding_host_access) begin
            winding_enable[m] <= 1'b1;
            winding_write[m] <= host_write;
          end
        end else if (winding_datapath_write) begin
          winding_enable[m] <= 1'b1;
          winding_write[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == state_bank) begin
        if (a_winding_read) begin
          winding_address[m] <= {lane_a_core, lane_a_index};
        end else if (winding_host_access) begin
          winding_address[m] <= host_address[5:0];
        end
      end else if (winding_datapath_write) begin
        winding_address[m] <= {result_a_core, result_a_index};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (winding_datapath_write) begin
      winding_write_data <= {result_a, lambda[result_a_index]};
      winding_write_mask <= {64{1'b1}};
    end else if (winding_host_access && host_write) begin
      winding_write_data <= host_write_data;
      winding_write_mask <= host_write_mask;
    end
  end

  // coupling pins, lane A before lane B before the host
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      coupling_enable <= '0;
      coupling_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        coupling_enable[m] <= (a_coupling_read & (lane_a_index[2] == 1'(m)))
                            | (b_coupling_read & (norton_position[2] == 1'(m)))
                            | (coupling_host_access & (host_target == (m == 0 ? TARGET_COUPLING0 : TARGET_COUPLING1)));
        coupling_write[m] <= coupling_host_access & host_write
                           & (host_target == (m == 0 ? TARGET_COUPLING0 : TARGET_COUPLING1));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (a_coupling_read && lane_a_index[2] == 1'(m)) begin
        coupling_address[m] <= {lane_a_core, lane_a_step[1:0], lane_a_index[1]};
      end else if (b_coupling_read && norton_position[2] == 1'(m)) begin
        coupling_address[m] <= {b_limb, norton_position[1]};
      end else if (coupling_host_access) begin
        coupling_address[m] <= host_address[5:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (coupling_host_access && host_write) begin
      coupling_write_data <= host_write_data;
      coupling_write_mask <= host_write_mask;
    end
  end

  // Norton pins, the host reading only the finished bank
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      norton_enable <= '0;
      norton_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (1'(m) == norton_bank) begin
          norton_enable[m] <= norton_write_now | b_norton_read | port_go;
          norton_write[m] <= norton_write_now;
        end else begin
          norton_enable[m] <= norton_host_read;
          norton_write[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == norton_bank) begin
        if (norton_write_now) begin
          norton_address[m] <= norton_write_winding;
        end else if (b_norton_read) begin
          norton_address[m] <= {b_limb[4:2], norton_position};
        end else if (port_go) begin
          norton_address[m] <= port_winding;
        end
      end else if (norton_host_read) begin
        norton_address[m] <= host_address[5:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Checks
  //--------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_reset) begin
      // writer priority on the Norton bank
      assert (!(norton_write_now && (port_go || b_norton_read)));
      assert (!(b_norton_read && port_go));
      assert (!(winding_datapath_write && winding_host_access && host_write));
      assert (!(flux_push && flux_count == 3'd4));
      assert (flux_reserved <= 3'd4);
      assert (!(retire_take && retire_slot_valid[retire_write_slot]));
      assert (!(norton_read_request && port_queue_count == 2'd2));
      assert (!(step_start && (lane_a_active || retire_slot_valid != 2'b00)));
    end
  end

endmodule
