// Exponential unit

module hme_exp #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [31:0]          in_x,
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

  // log2(e) * 2^30 and ln(2) * 2^16
  localparam logic [30:0] LOG2E = 31'd1549082005;
  localparam logic [15:0] LN2 = 16'd45426;

  import hme_arith_pkg::*;

  logic [7:1] stage_valid;

  logic        host_start;
  logic [3:1]  host_stage;

  logic        table_clock;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_write_mask;
  logic [31:0] table_read_data;
  logic        read_pending;
  logic        capture_clock;
  logic [31:0] table_value;

  // advance valid bits
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
    end
  end

  // stage 1: take the operand

  logic                 stage1_clock;
  logic [31:0]          stage1_x;
  logic [TAG_WIDTH-1:0] stage1_tag;

  clock_gate u_stage1_gate (
    .clock(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_x <= in_x;
    stage1_tag <= in_tag;
  end

  // stage 2: fixed point |x| * 2^24

  logic [7:0]           x_exponent;
  logic [23:0]          x_significand;
  logic [7:0]           x_shift;
  logic [30:0]          x_magnitude;
  logic [1:0]           x_class;

  logic                 stage2_clock;
  logic [30:0]          stage2_ones;
  logic                 stage2_sign;
  logic [1:0]           stage2_class;
  logic [TAG_WIDTH-1:0] stage2_tag;

  assign x_exponent = stage1_x[30:23];
  assign x_significand = (x_exponent == 8'd0) ? 24'd0 : {1'b1, stage1_x[22:0]};
  assign x_shift = 8'd133 - x_exponent;
  assign x_magnitude = {x_significand, 7'd0} >> x_shift;

  // classify NaN and |x| >= 128
  always_comb begin
    if (x_exponent == 8'hFF && stage1_x[22:0] != 23'd0) begin
      x_class = CLASS_NAN;
    end else if (x_exponent > 8'd133) begin
      x_class = stage1_x[31] ? CLASS_ZERO : CLASS_INFINITY;
    end else begin
      x_class = CLASS_NUMBER;
    end
  end

  clock_gate u_stage2_gate (
    .clock(core_clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  // keep a negative operand in ones' complement, the multiplier adds the missing one
  always_ff @(posedge stage2_clock) begin
    stage2_ones <= x_magnitude ^ {31{stage1_x[31]}};
    stage2_sign <= stage1_x[31];
    stage2_class <= x_class;
    stage2_tag <= stage1_tag;
  end

  // stage 3: T = floor(X * log2(e) * 2^-30), table address

  rows_t                scaled_rows;
  rows_t                scaled_sums;
  row_t                 scaled;
  logic [8:0]           scaled_power;
  logic [7:0]           scaled_index;
  logic [15:0]          scaled_fraction;

  logic                 stage3_clock;
  logic [8:0]           stage3_power;
  logic [15:0]          stage3_fraction;
  logic [1:0]           stage3_class;
  logic [TAG_WIDTH-1:0] stage3_tag;

  // form one row per set bit of the constant, each with an inverted sign bit instead
  // of a sign extension, and put the sum of the removed weights, -LOG2E * 2^31, in
  // the last row next to the missing one of the complement
  always_comb begin
    int count;
    scaled_rows = '0;
    count = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (LOG2E[bit_index]) begin
        scaled_rows[count] = row_t'({~stage2_sign, stage2_ones}) << bit_index;
        count = count + 1;
      end
    end
    scaled_rows[count] = (row_t'(0) - (row_t'(LOG2E) << 31)) | (stage2_sign ? row_t'(LOG2E) : '0);
  end

  assign scaled_sums = compress(scaled_rows, 17);
  assign scaled = add(scaled_sums[0], scaled_sums[1]);
  assign scaled_power = scaled[62:54];
  assign scaled_index = scaled[53:46];
  assign scaled_fraction = scaled[45:30];

  clock_gate u_stage3_gate (
    .clock(core_clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_power <= scaled_power;
    stage3_fraction <= scaled_fraction;
    stage3_class <= stage2_class;
    stage3_tag <= stage2_tag;
  end

  // stage 4: u = r * ln(2), table read

  rows_t                product_rows;
  rows_t                product_sums;
  row_t                 product;

  logic                 stage4_clock;
  logic [15:0]          stage4_u;
  logic [8:0]           stage4_power;
  logic [1:0]           stage4_class;
  logic [TAG_WIDTH-1:0] stage4_tag;

  always_comb begin
    int count;
    product_rows = '0;
    count = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (LN2[bit_index]) begin
        product_rows[count] = row_t'(stage3_fraction) << bit_index;
        count = count + 1;
      end
    end
  end

  assign product_sums = compress(product_rows, 8);
  assign product = add(product_sums[0], product_sums[1]);

  clock_gate u_stage4_gate (
    .clock(core_clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clock(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_u <= product[31:16];
    stage4_power <= stage3_power;
    stage4_class <= stage3_class;
    stage4_tag <= stage3_tag;
  end

  // stage 5: p = u + u * u / 2^25, table capture

  rows_t                polynomial_rows;
  rows_t                polynomial_sums;
  row_t                 polynomial;

  logic                 stage5_clock;
  logic [15:0]          stage5_p;
  logic [9:0]           stage5_exponent;
  logic [1:0]           stage5_class;
  logic [TAG_WIDTH-1:0] stage5_tag;

  // add u * 2^25 into the square, so one shift gives the sum
  always_comb begin
    polynomial_rows = square_rows(stage4_u);
    polynomial_rows[9] = row_t'(stage4_u) << 25;
  end

  assign polynomial_sums = compress(polynomial_rows, 10);
  assign polynomial = add(polynomial_sums[0], polynomial_sums[1]);

  clock_gate u_stage5_gate (
    .clock(core_clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clock(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_p <= polynomial[40:25];
    stage5_exponent <= {stage4_power[8], stage4_power} + 10'd127;
    stage5_class <= stage4_class;
    stage5_tag <= stage4_tag;
  end

  // stage 6: m = EXP[i] * (2^24 + p) / 2^24, rounding decision

  rows_t                mantissa_rows;
  rows_t                mantissa_sums;
  row_t                 mantissa_product;
  logic [31:0]          mantissa;

  logic                 stage6_clock;
  logic [22:0]          stage6_fraction;
  logic                 stage6_round_up;
  logic [9:0]           stage6_exponent;
  logic [1:0]           stage6_class;
  logic [TAG_WIDTH-1:0] stage6_tag;

  always_comb begin
    mantissa_rows = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      mantissa_rows[bit_index] = stage5_p[bit_index] ? row_t'(table_value) << bit_index : '0;
    end
    mantissa_rows[16] = row_t'(table_value) << 24;
  end

  assign mantissa_sums = compress(mantissa_rows, 17);
  assign mantissa_product = add(mantissa_sums[0], mantissa_sums[1]);
  assign mantissa = mantissa_product[55:24];

  clock_gate u_stage6_gate (
    .clock(core_clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clock(stage6_clock)
  );

  // round to nearest even on m[7:0]
  always_ff @(posedge stage6_clock) begin
    stage6_fraction <= mantissa[30:8];
    stage6_round_up <= mantissa[7] & (mantissa[8] | (mantissa[6:0] != 7'd0));
    stage6_exponent <= stage5_exponent;
    stage6_class <= stage5_class;
    stage6_tag <= stage5_tag;
  end

  // stage 7: result

  logic [22:0]          rounded_fraction;
  logic                 rounding_carry;
  logic [9:0]           result_exponent;
  logic [31:0]          result;

  logic                 stage7_clock;
  logic [31:0]          stage7_result;
  logic [TAG_WIDTH-1:0] stage7_tag;

  assign rounded_fraction = stage6_fraction + 23'(stage6_round_up);
  assign rounding_carry = stage6_round_up & (&stage6_fraction);
  assign result_exponent = stage6_exponent + 10'(rounding_carry);

  // flush below 2^-126 and saturate above the largest exponent
  always_comb begin
    case (stage6_class)
      CLASS_NAN: result = 32'h7FC0_0000;
      CLASS_INFINITY: result = 32'h7F80_0000;
      CLASS_ZERO: result = 32'h0000_0000;
      default: begin
        if ($signed(result_exponent) >= 10'sd255) begin
          result = 32'h7F80_0000;
        end else if ($signed(result_exponent) <= 10'sd0) begin
          result = 32'h0000_0000;
        end else begin
          result = {1'b0, result_exponent[7:0], rounded_fraction};
        end
      end
    endcase
  end

  clock_gate u_stage7_gate (
    .clock(core_clk),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clock(stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_result <= result;
    stage7_tag <= stage6_tag;
  end

  assign out_valid = stage_valid[7];
  assign out_result = stage7_result;
  assign out_tag = stage7_tag;

  // table access, the operation at stage 3 has priority over the host
  assign host_start = host_request & ~(|host_stage) & ~stage_valid[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= stage_valid[2] | host_start;
      table_write <= host_start & host_write;
    end
  end

  clock_gate u_table_gate (
    .clock(core_clk),
    .enable(stage_valid[2] | host_start),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_address <= stage_valid[2] ? scaled_index : host_address;
    table_write_data <= host_write_data[31:0];
    table_write_mask <= host_write_mask[31:0];
  end

  sram_256x32 u_table (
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
  assign host_read_data = {32'd0, table_value};

  // check the host port use
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(host_request && host_select != 4'd0));
      assert (!(host_start && stage_valid[2]));
    end
  end

endmodule
