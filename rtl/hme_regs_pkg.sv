// Register and memory map

package hme_regs_pkg;

  // identification
  localparam logic [31:0] ID_VALUE = 32'h484D_4531;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_FAB_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_OVERRUN_COUNT = 16'h0018;
  localparam logic [15:0] ADDRESS_STEP_COUNT = 16'h001C;
  localparam logic [15:0] ADDRESS_HALF_DT = 16'h0020;
  localparam logic [15:0] ADDRESS_LAST_CYCLES = 16'h0024;

  // CTRL fields
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_CORES_LSB = 4;
  localparam logic [2:0] CORES_M1_RESET = 3'd7;

  // STATUS fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_STREAMING = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_STATE_BANK = 3;
  localparam int STATUS_NORTON_BANK = 4;

  // memory space
  localparam logic [15:0] MEMORY_BASE = 16'h1000;
  localparam logic [15:0] MEMORY_END = 16'h2800;

  // memory regions, numbered by address bits 13 and 11:9
  localparam logic [3:0] REGION_LIMB_STATE = 4'd0;
  localparam logic [3:0] REGION_WINDING_STATE = 4'd1;
  localparam logic [3:0] REGION_PARAM0 = 4'd2;
  localparam logic [3:0] REGION_PARAM1 = 4'd3;
  localparam logic [3:0] REGION_PARAM2 = 4'd4;
  localparam logic [3:0] REGION_COUPLING0 = 4'd5;
  localparam logic [3:0] REGION_COUPLING1 = 4'd6;
  localparam logic [3:0] REGION_NORTON = 4'd7;
  localparam logic [3:0] REGION_EXP_LOW = 4'd8;
  localparam logic [3:0] REGION_EXP_HIGH = 4'd9;
  localparam logic [3:0] REGION_RECIP_LOW = 4'd10;
  localparam logic [3:0] REGION_RECIP_HIGH = 4'd11;

  // host memory selects of the coupling unit
  localparam logic [3:0] SELECT_WINDING_STATE = 4'd0;
  localparam logic [3:0] SELECT_COUPLING0 = 4'd1;
  localparam logic [3:0] SELECT_COUPLING1 = 4'd2;
  localparam logic [3:0] SELECT_NORTON = 4'd3;

  // AHB transfer sizes
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

endpackage
