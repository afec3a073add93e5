// Host registers and memory access

module hme_host_regs
  import hme_regs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // bridge
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_byte_mask,
  output logic        request_done,
  output logic [31:0] request_read_data,

  // solver port
  input  logic        busy,
  input  logic        streaming,
  input  logic        overrun,
  input  logic [15:0] overrun_count,
  input  logic [31:0] step_count,
  input  logic [31:0] last_cycles,
  input  logic        state_bank,
  input  logic        norton_bank,
  output logic        enable,
  output logic [2:0]  cores_m1,
  output logic [31:0] half_dt,
  output logic        overrun_clear,

  // host memory ports
  output logic        host_write,
  output logic [3:0]  host_select,
  output logic [7:0]  host_address,
  output logic [63:0] host_write_data,
  output logic [63:0] host_write_mask,
  output logic        sequencer_host_request,
  input  logic        sequencer_host_done,
  input  logic [63:0] sequencer_host_read_data,
  output logic        coupling_host_request,
  input  logic        coupling_host_done,
  input  logic [63:0] coupling_host_read_data,
  output logic        exp_host_request,
  input  logic        exp_host_done,
  input  logic [63:0] exp_host_read_data,
  output logic        divide_host_request,
  input  logic        divide_host_done,
  input  logic [63:0] divide_host_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_MEMORY,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        abandoned;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] write_data_q;
  logic [3:0]  byte_mask_q;
  logic [31:0] read_word;

  // decode the captured access
  logic       is_register;
  logic [3:0] region;
  logic       is_table;
  logic       owner_done;
  logic [63:0] owner_read_data;
  logic [31:0] register_read_data;
  logic [31:0] lane_bits;

  assign is_register = ~address_q[13] & ~address_q[12];
  assign region = {address_q[13], address_q[11:9]};
  assign is_table = address_q[13];
  assign lane_bits = {{8{byte_mask_q[3]}}, {8{byte_mask_q[2]}}, {8{byte_mask_q[1]}}, {8{byte_mask_q[0]}}};

  // read the registers
  logic [31:0] ctrl_value;
  logic [31:0] status_value;

  always_comb begin
    ctrl_value = '0;
    ctrl_value[CTRL_ENABLE] = enable;
    ctrl_value[CTRL_CORES_LSB +: 3] = cores_m1;
    status_value = '0;
    status_value[STATUS_BUSY] = busy;
    status_value[STATUS_STREAMING] = streaming;
    status_value[STATUS_OVERRUN] = overrun;
    status_value[STATUS_STATE_BANK] = state_bank;
    status_value[STATUS_NORTON_BANK] = norton_bank;
  end

  always_comb begin
    case ({2'd0, address_q[13:2], 2'd0})
      ADDRESS_CTRL: register_read_data = ctrl_value;
      ADDRESS_STATUS: register_read_data = status_value;
      ADDRESS_OVERRUN_COUNT: register_read_data = {16'd0, overrun_count};
      ADDRESS_STEP_COUNT: register_read_data = step_count;
      ADDRESS_HALF_DT: register_read_data = half_dt;
      default: register_read_data = last_cycles;
    endcase
  end

  // select the owner that answers
  assign owner_done = (sequencer_host_request & sequencer_host_done) | (coupling_host_request & coupling_host_done) |
                      (exp_host_request & exp_host_done) | (divide_host_request & divide_host_done);

  always_comb begin
    case (1'b1)
      sequencer_host_request: owner_read_data = sequencer_host_read_data;
      coupling_host_request: owner_read_data = coupling_host_read_data;
      exp_host_request: owner_read_data = {32'd0, exp_host_read_data[31:0]};
      default: owner_read_data = {48'd0, divide_host_read_data[15:0]};
    endcase
  end

  // sequence the access
  // A memory write waits while a step computes, so that no step sees half of
  // an update. Reads go ahead, and the owner serves them in a free cycle.
  logic perform_register;
  logic issue_memory;

  assign perform_register = (state == STATE_ACCESS) & request & is_register;
  assign issue_memory = (state == STATE_ACCESS) & request & ~is_register & ~(write_q & busy);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      abandoned <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (request) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (!request) begin
            state <= STATE_IDLE;
          end else if (perform_register) begin
            state <= STATE_RESPOND;
          end else if (issue_memory) begin
            state <= STATE_MEMORY;
          end
        end
        STATE_MEMORY: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (owner_done && request && !abandoned) begin
            state <= STATE_RESPOND;
          end else if (owner_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // capture the access
  logic capture_clock;

  clock_gate u_capture_gate (
    .clock(core_clk),
    .enable((state == STATE_IDLE) & request),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write_q <= request_write;
    address_q <= request_address;
    write_data_q <= request_write_data;
    byte_mask_q <= request_byte_mask;
  end

  // capture the read word
  logic read_clock;

  clock_gate u_read_gate (
    .clock(core_clk),
    .enable(perform_register | ((state == STATE_MEMORY) & owner_done)),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (state == STATE_ACCESS) begin
      read_word <= register_read_data;
    end else begin
      read_word <= (address_q[2] && !is_table) ? owner_read_data[63:32] : owner_read_data[31:0];
    end
  end

  assign request_done = (state == STATE_RESPOND) & request;
  assign request_read_data = read_word;

  // write the control registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      cores_m1 <= CORES_M1_RESET;
      half_dt <= '0;
      overrun_clear <= 1'b0;
    end else begin
      overrun_clear <= 1'b0;
      if (perform_register && write_q) begin
        case ({2'd0, address_q[13:2], 2'd0})
          ADDRESS_CTRL: begin
            enable <= write_data_q[CTRL_ENABLE];
            cores_m1 <= write_data_q[CTRL_CORES_LSB +: 3];
          end
          ADDRESS_STATUS: overrun_clear <= write_data_q[STATUS_OVERRUN];
          ADDRESS_HALF_DT: half_dt <= write_data_q;
          default: ;
        endcase
      end
    end
  end

  // request the owner
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sequencer_host_request <= 1'b0;
      coupling_host_request <= 1'b0;
      exp_host_request <= 1'b0;
      divide_host_request <= 1'b0;
    end else if (issue_memory) begin
      sequencer_host_request <= (region == REGION_LIMB_STATE) | (region == REGION_PARAM0) | (region == REGION_PARAM1) |
                                (region == REGION_PARAM2);
      coupling_host_request <= (region == REGION_WINDING_STATE) | (region == REGION_COUPLING0) | (region == REGION_COUPLING1) |
                               (region == REGION_NORTON);
      exp_host_request <= (region == REGION_EXP_LOW) | (region == REGION_EXP_HIGH);
      divide_host_request <= (region == REGION_RECIP_LOW) | (region == REGION_RECIP_HIGH);
    end else if (owner_done) begin
      sequencer_host_request <= 1'b0;
      coupling_host_request <= 1'b0;
      exp_host_request <= 1'b0;
      divide_host_request <= 1'b0;
    end
  end

  // hold the fields until the owner is done
  logic field_clock;

  clock_gate u_field_gate (
    .clock(core_clk),
    .enable(issue_memory),
    .test_enable(scan_en),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    host_write <= write_q;
    host_write_data <= {write_data_q, write_data_q};
    host_write_mask <= (address_q[2] && !is_table) ? {lane_bits, 32'd0} : {32'd0, lane_bits};
    if (is_table) begin
      host_select <= 4'd0;
      host_address <= address_q[9:2];
    end else begin
      host_address <= {2'd0, address_q[8:3]};
      case (region)
        REGION_PARAM0: host_select <= hme_pkg::SELECT_PARAM0;
        REGION_PARAM1: host_select <= hme_pkg::SELECT_PARAM1;
        REGION_PARAM2: host_select <= hme_pkg::SELECT_PARAM2;
        REGION_WINDING_STATE: host_select <= SELECT_WINDING_STATE;
        REGION_COUPLING0: host_select <= SELECT_COUPLING0;
        REGION_COUPLING1: host_select <= SELECT_COUPLING1;
        REGION_NORTON: host_select <= SELECT_NORTON;
        default: host_select <= hme_pkg::SELECT_LIMB_STATE;
      endcase
    end
  end

endmodule
