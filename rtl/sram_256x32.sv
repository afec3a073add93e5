// Single-port SRAM 256x32

module sram_256x32 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  logic read_enable;
  logic write_enable;

  assign read_enable = enable & ~write;
  assign write_enable = enable & write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // check one access per cycle
  always @(posedge clock) begin
    assert (!(read_enable && write_enable));
  end

endmodule
