// AHB-Lite register slave

module hme_ahb_slave
  import hme_regs_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_reset_n,

  // AHB-Lite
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

  // bridge
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [13:0] bridge_address,
  output logic [31:0] bridge_write_data,
  output logic [3:0]  bridge_byte_mask,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,
  input  logic        core_in_reset
);

  localparam logic [1:0] KIND_LOCAL = 2'd0;
  localparam logic [1:0] KIND_BRIDGE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // classify a transfer from its address phase
  function automatic logic [1:0] transfer_kind(input logic [15:0] address, input logic [2:0] size, input logic write);
    logic aligned;
    aligned = (size == SIZE_BYTE) || (size == SIZE_HALFWORD && !address[0]) || (size == SIZE_WORD && address[1:0] == 2'b00);
    if (size > SIZE_WORD || !aligned) begin
      return KIND_ERROR;
    end
    if (address < MEMORY_BASE) begin
      if (size != SIZE_WORD) begin
        return KIND_ERROR;
      end
      case (address)
        ADDRESS_ID, ADDRESS_FAB_STATUS: return KIND_LOCAL;
        ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_OVERRUN_COUNT, ADDRESS_STEP_COUNT, ADDRESS_HALF_DT, ADDRESS_LAST_CYCLES: return KIND_BRIDGE;
        default: return KIND_ERROR;
      endcase
    end
    if (address >= MEMORY_END) begin
      return KIND_ERROR;
    end
    if (write && {address[13], address[11:9]} == REGION_NORTON) begin
      return KIND_ERROR;
    end
    return KIND_BRIDGE;
  endfunction

  // decode the byte lanes
  function automatic logic [3:0] lane_mask(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      SIZE_BYTE: return 4'b0001 << offset;
      SIZE_HALFWORD: return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  logic       transfer;
  logic [1:0] input_kind;
  logic       respond_now;
  logic       error_now;

  assign transfer = ahb_hsel & ahb_htrans[1];
  assign input_kind = transfer_kind(ahb_haddr, ahb_hsize, ahb_hwrite);
  assign respond_now = ahb_hready & transfer & fab_reset_n & (input_kind == KIND_LOCAL);
  assign error_now = ahb_hready & transfer & fab_reset_n & (input_kind == KIND_ERROR);

  // capture the address phase
  // These registers have no reset. The idle bus clears them during the reset,
  // and a transfer captured in the release window waits until the logic
  // runs. A transfer cut by the reset is dropped after two cycles in reset,
  // which is longer than the release window.
  logic        pending;
  logic [1:0]  pending_age;
  logic        hreadyout_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [1:0]  kind_q;
  logic [3:0]  byte_mask_q;

  logic finish_ok;
  logic finish_error;
  logic pending_local;
  logic pending_error;
  logic error_first;

  assign pending_local = pending & fab_reset_n & (kind_q == KIND_LOCAL);
  assign pending_error = pending & fab_reset_n & (kind_q == KIND_ERROR);
  assign finish_ok = pending_local | bridge_done;
  assign finish_error = pending_error | bridge_error;

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      pending <= transfer & ~(fab_reset_n & (input_kind != KIND_BRIDGE));
      pending_age <= 2'd0;
      hreadyout_q <= ~transfer | respond_now;
      address_q <= ahb_haddr[13:0];
      write_q <= ahb_hwrite;
      kind_q <= input_kind;
      byte_mask_q <= lane_mask(ahb_haddr[1:0], ahb_hsize);
    end else if (!fab_reset_n) begin
      if (!pending || pending_age[1]) begin
        pending <= 1'b0;
        hreadyout_q <= 1'b1;
      end
      pending_age <= pending_age + 2'd1;
    end else begin
      if (finish_ok || finish_error) begin
        pending <= 1'b0;
      end
      if (finish_ok || error_first) begin
        hreadyout_q <= 1'b1;
      end
    end
  end

  // drive the response
  logic        hresp_q;
  logic [31:0] hrdata_q;

  always_ff @(posedge fab_clk or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      hresp_q <= 1'b0;
      error_first <= 1'b0;
      hrdata_q <= '0;
    end else begin
      error_first <= error_now | finish_error;

      if (ahb_hready) begin
        hresp_q <= error_now;
      end else if (finish_error) begin
        hresp_q <= 1'b1;
      end

      if (respond_now) begin
        hrdata_q <= ahb_haddr[2] ? {31'd0, core_in_reset} : ID_VALUE;
      end else if (pending_local) begin
        hrdata_q <= address_q[2] ? {31'd0, core_in_reset} : ID_VALUE;
      end else if (bridge_done) begin
        hrdata_q <= bridge_read_data;
      end
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // forward core accesses
  assign bridge_request = pending & fab_reset_n & (kind_q == KIND_BRIDGE);
  assign bridge_write = write_q;
  assign bridge_address = address_q;
  assign bridge_write_data = ahb_hwdata;
  assign bridge_byte_mask = byte_mask_q;

endmodule
