// Divide unit

module hme_divide #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [31:0]          in_divisor,
  input  logic [31:0]          in_dividend,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag,

  input  logic                 host_request,
  input  logic                 host_write,
  input  logic [3:0]           host_select,
  input  logic [7:0]           host_address,
  input  logic [63:0]          host_write_data,
  input  logic [63:0]          host_write_mask,
  output logic                 host_done,
  output logic [63:0]          host_read_data
);

  import hme_arith_pkg::*;

  logic [10:1] stage_valid;

  logic        host_start;
  logic [3:1]  host_stage;

  logic        table_clock;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [15:0] table_write_data;
  logic [15:0] table_write_mask;
  logic [15:0] table_read_data;
  logic        read_pending;
  logic        capture_clock;
  logic [15:0] table_value;

  // advance valid bits
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:1], in_valid};
    end
  end

  // stage 1: take the operands

  logic                 stage1_clock;
  logic [31:0]          stage1_dividend;
  logic [31:0]          stage1_divisor;
  logic [TAG_WIDTH-1:0] stage1_tag;

  clock_gate u_stage1_gate (
    .clock(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_dividend <= in_dividend;
    stage1_divisor <= in_divisor;
    stage1_tag <= in_tag;
  end

  // stage 2: unpack, table address

  logic [7:0]           dividend_exponent;
  logic [7:0]           divisor_exponent;
  logic                 dividend_nan;
  logic                 divisor_nan;
  logic                 dividend_infinite;
  logic                 divisor_infinite;
  logic                 dividend_zero;
  logic                 divisor_zero;
  logic [1:0]           operand_class;

  logic                 stage2_clock;
  logic [22:0]          stage2_dividend;
  logic [22:0]          stage2_divisor;
  logic                 stage2_sign;
  logic [9:0]           stage2_exponent;
  logic [1:0]           stage2_class;
  logic [TAG_WIDTH-1:0] stage2_tag;

  assign dividend_exponent = stage1_dividend[30:23];
  assign divisor_exponent = stage1_divisor[30:23];
  assign dividend_nan = (dividend_exponent == 8'hFF) && (stage1_dividend[22:0] != 23'd0);
  assign divisor_nan = (divisor_exponent == 8'hFF) && (stage1_divisor[22:0] != 23'd0);
  assign dividend_infinite = (dividend_exponent == 8'hFF) && (stage1_dividend[22:0] == 23'd0);
  assign divisor_infinite = (divisor_exponent == 8'hFF) && (stage1_divisor[22:0] == 23'd0);
  assign dividend_zero = dividend_exponent == 8'd0;
  assign divisor_zero = divisor_exponent == 8'd0;

  // classify special operands, subnormals count as zero
  always_comb begin
    if (dividend_nan || divisor_nan || (dividend_zero && divisor_zero) || (dividend_infinite && divisor_infinite)) begin
      operand_class = CLASS_NAN;
    end else if (dividend_infinite || divisor_zero) begin
      operand_class = CLASS_INFINITY;
    end else if (dividend_zero || divisor_infinite) begin
      operand_class = CLASS_ZERO;
    end else begin
      operand_class = CLASS_NUMBER;
    end
  end

  clock_gate u_stage2_gate (
    .clock(core_clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  // start from the exponent of a quotient below 2^25
  always_ff @(posedge stage2_clock) begin
    stage2_dividend <= stage1_dividend[22:0];
    stage2_divisor <= stage1_divisor[22:0];
    stage2_sign <= stage1_dividend[31] ^ stage1_divisor[31];
    stage2_exponent <= {2'b00, dividend_exponent} - {2'b00, divisor_exponent} + 10'd126;
    stage2_class <= operand_class;
    stage2_tag <= stage1_tag;
  end

  // stages 3 and 4: wait for the seed

  logic                 stage3_clock;
  logic [22:0]          stage3_dividend;
  logic [22:0]          stage3_divisor;
  logic                 stage3_sign;
  logic [9:0]           stage3_exponent;
  logic [1:0]           stage3_class;
  logic [TAG_WIDTH-1:0] stage3_tag;

  logic                 stage4_clock;
  logic [22:0]          stage4_dividend;
  logic [22:0]          stage4_divisor;
  logic                 stage4_sign;
  logic [9:0]           stage4_exponent;
  logic [1:0]           stage4_class;
  logic [TAG_WIDTH-1:0] stage4_tag;

  clock_gate u_stage3_gate (
    .clock(core_clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_dividend <= stage2_dividend;
    stage3_divisor <= stage2_divisor;
    stage3_sign <= stage2_sign;
    stage3_exponent <= stage2_exponent;
    stage3_class <= stage2_class;
    stage3_tag <= stage2_tag;
  end

  clock_gate u_stage4_gate (
    .clock(core_clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clock(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_dividend <= stage3_dividend;
    stage4_divisor <= stage3_divisor;
    stage4_sign <= stage3_sign;
    stage4_exponent <= stage3_exponent;
    stage4_class <= stage3_class;
    stage4_tag <= stage3_tag;
  end

  // stage 5: e = (2^39 - D * r0) / 2^15

  logic [31:0]          divisor_complement;
  rows_t                error_rows;
  rows_t                error_sums;
  row_t                 error_product;

  logic                 stage5_clock;
  logic [16:0]          stage5_error;
  logic [15:0]          stage5_seed;
  logic [22:0]          stage5_dividend;
  logic                 stage5_sign;
  logic [9:0]           stage5_exponent;
  logic [1:0]           stage5_class;
  logic [TAG_WIDTH-1:0] stage5_tag;

  // form -D * r0 as ~D * r0 + r0, only bits 15 to 31 are kept
  assign divisor_complement = ~{8'd0, 1'b1, stage4_divisor};

  always_comb begin
    error_rows = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      error_rows[bit_index] = table_value[bit_index] ? row_t'(divisor_complement) << bit_index : '0;
    end
    error_rows[16] = row_t'(table_value);
  end

  assign error_sums = compress(error_rows, 17);
  assign error_product = add(error_sums[0], error_sums[1]);

  clock_gate u_stage5_gate (
    .clock(core_clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clock(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_error <= error_product[31:15];
    stage5_seed <= table_value;
    stage5_dividend <= stage4_dividend;
    stage5_sign <= stage4_sign;
    stage5_exponent <= stage4_exponent;
    stage5_class <= stage4_class;
    stage5_tag <= stage4_tag;
  end

  // stage 6: s = e + e * e / 2^24, as e * (2^24 + e) / 2^24, and q0 = N * r0 / 2^14

  rows_t                quotient_rows;
  rows_t                quotient_sums;
  row_t                 quotient_product;
  logic                 error_negative;
  logic [15:0]          error_ones;
  rows_t                correction_rows;
  rows_t                correction_sums;
  row_t                 correction_product;

  logic                 stage6_clock;
  logic [16:0]          stage6_correction;
  logic [25:0]          stage6_quotient;
  logic                 stage6_sign;
  logic [9:0]           stage6_exponent;
  logic [1:0]           stage6_class;
  logic [TAG_WIDTH-1:0] stage6_tag;

  // square |e| as (e' + 1)^2 = e'^2 + 2e' + 1 when e is negative, e' = ~e
  assign error_negative = stage5_error[16];
  assign error_ones = stage5_error[15:0] ^ {16{error_negative}};

  always_comb begin
    correction_rows = square_rows(error_ones);
    correction_rows[9] = error_negative ? row_t'(error_ones) << 1 : '0;
    correction_rows[10] = (row_t'(stage5_error) << 24) | row_t'(error_negative);
  end

  always_comb begin
    quotient_rows = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      quotient_rows[bit_index] = stage5_seed[bit_index] ? row_t'({1'b1, stage5_dividend}) << bit_index : '0;
    end
  end

  assign quotient_sums = compress(quotient_rows, 16);
  assign quotient_product = add(quotient_sums[0], quotient_sums[1]);
  assign correction_sums = compress(correction_rows, 11);
  assign correction_product = add(correction_sums[0], correction_sums[1]);

  clock_gate u_stage6_gate (
    .clock(core_clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clock(stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_correction <= correction_product[40:24];
    stage6_quotient <= quotient_product[39:14];
    stage6_sign <= stage5_sign;
    stage6_exponent <= stage5_exponent;
    stage6_class <= stage5_class;
    stage6_tag <= stage5_tag;
  end

  // stage 7: q0 * (2^24 + s) in carry-save form

  row_t                 quotient_extended;
  rows_t                refine_rows;
  rows_t                refine_sums;
  row_t                 refine_low;

  logic                 stage7_clock;
  logic [25:0]          stage7_sum;
  logic [25:0]          stage7_carry;
  logic                 stage7_carry_in;
  logic                 stage7_sign;
  logic [9:0]           stage7_exponent;
  logic [1:0]           stage7_class;
  logic [TAG_WIDTH-1:0] stage7_tag;

  assign quotient_extended = row_t'(stage6_quotient);

  always_comb begin
    refine_rows = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      refine_rows[bit_index] = stage6_correction[bit_index] ? quotient_extended << bit_index : '0;
    end
    refine_rows[16] = stage6_correction[16] ? ~quotient_extended << 16 : '0;
    refine_rows[17] = (quotient_extended << 24) | (row_t'(stage6_correction[16]) << 16);
  end

  assign refine_sums = compress(refine_rows, 18);

  // resolve the bits below 2^24 to one carry
  assign refine_low = add({40'd0, refine_sums[0][23:0]}, {40'd0, refine_sums[1][23:0]});

  clock_gate u_stage7_gate (
    .clock(core_clk),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clock(stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_sum <= refine_sums[0][49:24];
    stage7_carry <= refine_sums[1][49:24];
    stage7_carry_in <= refine_low[24];
    stage7_sign <= stage6_sign;
    stage7_exponent <= stage6_exponent;
    stage7_class <= stage6_class;
    stage7_tag <= stage6_tag;
  end

  // stage 8: q, normalization and rounding decision

  logic [25:0]          quotient;
  logic [22:0]          quotient_fraction;
  logic                 quotient_round_up;

  logic                 stage8_clock;
  logic [22:0]          stage8_fraction;
  logic                 stage8_round_up;
  logic                 stage8_sign;
  logic [9:0]           stage8_exponent;
  logic [1:0]           stage8_class;
  logic [TAG_WIDTH-1:0] stage8_tag;

  assign quotient = stage7_sum + stage7_carry + 26'(stage7_carry_in);

  // round to nearest even on the two or one bits below the significand
  always_comb begin
    if (quotient[25]) begin
      quotient_fraction = quotient[24:2];
      quotient_round_up = quotient[1] & (quotient[0] | quotient[2]);
    end else begin
      quotient_fraction = quotient[23:1];
      quotient_round_up = quotient[0] & quotient[1];
    end
  end

  clock_gate u_stage8_gate (
    .clock(core_clk),
    .enable(stage_valid[7]),
    .test_enable(scan_en),
    .gated_clock(stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
    stage8_fraction <= quotient_fraction;
    stage8_round_up <= quotient_round_up;
    stage8_sign <= stage7_sign;
    stage8_exponent <= stage7_exponent + 10'(quotient[25]);
    stage8_class <= stage7_class;
    stage8_tag <= stage7_tag;
  end

  // stage 9: rounding

  logic                 stage9_clock;
  logic [22:0]          stage9_fraction;
  logic                 stage9_sign;
  logic [9:0]           stage9_exponent;
  logic [1:0]           stage9_class;
  logic [TAG_WIDTH-1:0] stage9_tag;

  clock_gate u_stage9_gate (
    .clock(core_clk),
    .enable(stage_valid[8]),
    .test_enable(scan_en),
    .gated_clock(stage9_clock)
  );

  // a carry out of the fraction moves to the exponent
  always_ff @(posedge stage9_clock) begin
    stage9_fraction <= stage8_fraction + 23'(stage8_round_up);
    stage9_exponent <= stage8_exponent + 10'(stage8_round_up & (&stage8_fraction));
    stage9_sign <= stage8_sign;
    stage9_class <= stage8_class;
    stage9_tag <= stage8_tag;
  end

  // stage 10: result

  logic [31:0]          result;

  logic                 stage10_clock;
  logic [31:0]          stage10_result;
  logic [TAG_WIDTH-1:0] stage10_tag;

  // flush below 2^-126 and saturate above the largest exponent
  always_comb begin
    case (stage9_class)
      CLASS_NAN: result = 32'h7FC0_0000;
      CLASS_INFINITY: result = {stage9_sign, 31'h7F80_0000};
      CLASS_ZERO: result = {stage9_sign, 31'h0000_0000};
      default: begin
        if ($signed(stage9_exponent) >= 10'sd255) begin
          result = {stage9_sign, 31'h7F80_0000};
        end else if ($signed(stage9_exponent) <= 10'sd0) begin
          result = {stage9_sign, 31'h0000_0000};
        end else begin
          result = {stage9_sign, stage9_exponent[7:0], stage9_fraction};
        end
      end
    endcase
  end

  clock_gate u_stage10_gate (
    .clock(core_clk),
    .enable(stage_valid[9]),
    .test_enable(scan_en),
    .gated_clock(stage10_clock)
  );

  always_ff @(posedge stage10_clock) begin
    stage10_result <= result;
    stage10_tag <= stage9_tag;
  end

  assign out_valid = stage_valid[10];
  assign out_result = stage10_result;
  assign out_tag = stage10_tag;

  // seed table access, the operation at stage 2 has priority over the host
  assign host_start = host_request & ~(|host_stage) & ~stage_valid[1];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= stage_valid[1] | host_start;
      table_write <= host_start & host_write;
    end
  end

  clock_gate u_table_gate (
    .clock(core_clk),
    .enable(stage_valid[1] | host_start),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_address <= stage_valid[1] ? stage1_divisor[22:15] : host_address;
    table_write_data <= host_write_data[15:0];
    table_write_mask <= host_write_mask[15:0];
  end

  sram_256x16 u_table (
    .clock(core_clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .read_data(table_read_data)
  );

  // capture read data at the macro pins, with no logic in front of the flops
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= table_enable & ~table_write;
    end
  end

  clock_gate u_capture_gate (
    .clock(core_clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    table_value <= table_read_data;
  end

  // finish a host access three cycles after it starts
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[2:1], host_start};
    end
  end

  assign host_done = host_stage[3];
  assign host_read_data = {48'd0, table_value};

  // check the host port use
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(host_request && host_select != 4'd0));
      assert (!(host_start && stage_valid[1]));
    end
  end

endmodule
