// FP32 fused multiply-add

module hme_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The product sits in bits 47:0 of the addition window, and an unshifted
  // addend has its leading one in bit 72.
  localparam int WINDOW = 74;
  localparam int SUM_WIDTH = WINDOW + 1;
  localparam int PREFIX_LEVELS = $clog2(SUM_WIDTH);

  // stage clocks
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  clock_gate u_stage1_gate (
    .clock(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clock(stage1_clock)
  );

  clock_gate u_stage2_gate (
    .clock(core_clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clock(stage2_clock)
  );

  clock_gate u_stage3_gate (
    .clock(core_clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gated_clock(stage3_clock)
  );

  clock_gate u_stage4_gate (
    .clock(core_clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gated_clock(stage4_clock)
  );

  // valid pipeline
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // multiply and align in stage 1

  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [22:0] fraction_c;

  assign {sign_a, exponent_a, fraction_a} = in_a;
  assign {sign_b, exponent_b, fraction_b} = in_b;
  assign {sign_c, exponent_c, fraction_c} = in_c;

  // classify operands, subnormals read as zero
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && fraction_a == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && fraction_b == 23'd0;
  assign infinite_c = exponent_c == 8'hFF && fraction_c == 23'd0;
  assign nan_a = exponent_a == 8'hFF && fraction_a != 23'd0;
  assign nan_b = exponent_b == 8'hFF && fraction_b != 23'd0;
  assign nan_c = exponent_c == 8'hFF && fraction_c != 23'd0;

  // special results
  logic product_sign;
  logic effective_subtract;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign product_sign = sign_a ^ sign_b;
  assign effective_subtract = product_sign ^ sign_c;
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign special_nan = nan_a | nan_b | nan_c
                     | (infinite_a & zero_b) | (zero_a & infinite_b)
                     | (product_infinite & infinite_c & effective_subtract);
  assign special_infinite = product_infinite | infinite_c;
  assign special_sign = product_infinite ? product_sign : sign_c;

  // multiply significands
  logic [SUM_WIDTH-1:0] product_sum;
  logic [SUM_WIDTH-1:0] product_carry;

  hme_fma_multiplier #(
    .WIDTH(SUM_WIDTH)
  ) u_multiplier (
    .multiplicand({1'b1, fraction_a}),
    .multiplier({1'b1, fraction_b}),
    .sum(product_sum),
    .carry(product_carry)
  );

  // compute the addend shift, negative when the addend is far above
  logic [9:0]  align_shift;
  logic [9:0]  product_exponent;
  logic        addend_above;
  logic        addend_below;
  logic        product_dropped;
  logic [23:0] significand_c;

  assign align_shift = {2'b00, exponent_a} + {2'b00, exponent_b} - {2'b00, exponent_c} - 10'd101;
  assign product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd101;
  assign addend_above = align_shift[9] | product_zero;
  assign addend_below = !align_shift[9] && align_shift[8:0] >= 9'd74;
  assign product_dropped = product_zero | (align_shift[9] & !zero_c);
  assign significand_c = zero_c ? 24'd0 : {1'b1, fraction_c};

  // shift the addend right into the window, inverted for a subtraction
  logic [96:0]       addend_shifted;
  logic [WINDOW-2:0] addend_window;
  logic              addend_sticky;

  assign addend_shifted = {significand_c, 73'd0} >> align_shift[6:0];

  always_comb begin
    if (addend_above) begin
      addend_window = {significand_c, 49'd0};
      addend_sticky = 1'b0;
    end else if (addend_below) begin
      addend_window = '0;
      addend_sticky = !zero_c;
    end else begin
      addend_window = addend_shifted[96:24];
      addend_sticky = |addend_shifted[23:0];
    end
  end

  // A nonzero product far below the addend only decides rounding, so it is
  // replaced by one unit of the lowest window bit.
  logic [SUM_WIDTH-1:0] kept_sum;
  logic [SUM_WIDTH-1:0] kept_carry;

  assign kept_sum = product_dropped ? SUM_WIDTH'(!product_zero) : product_sum;
  assign kept_carry = product_dropped ? '0 : product_carry;

  // compress product and addend
  logic [SUM_WIDTH-1:0] addend;
  logic [SUM_WIDTH-1:0] merged_sum;
  logic [SUM_WIDTH-1:0] merged_carry;

  assign addend = {2'b00, addend_window} ^ {1'b0, {WINDOW{effective_subtract}}};
  assign merged_sum = kept_sum ^ kept_carry ^ addend;
  assign merged_carry = (kept_sum & kept_carry) | ((kept_sum | kept_carry) & addend);

  logic [SUM_WIDTH-1:0] stage1_merged_sum;
  logic [WINDOW-1:0]    stage1_merged_carry;
  logic                 stage1_sticky;
  logic                 stage1_subtract;
  logic                 stage1_product_sign;
  logic                 stage1_sign_c;
  logic [9:0]           stage1_exponent;
  logic                 stage1_nan;
  logic                 stage1_infinite;
  logic                 stage1_special_sign;
  logic [TAG_WIDTH-1:0] stage1_tag;

  always_ff @(posedge stage1_clock) begin
    stage1_merged_sum <= merged_sum;
    stage1_merged_carry <= merged_carry[WINDOW-1:0];
    stage1_sticky <= addend_sticky;
    stage1_subtract <= effective_subtract;
    stage1_product_sign <= product_sign;
    stage1_sign_c <= sign_c;
    stage1_exponent <= product_dropped ? {2'b00, exponent_c} : product_exponent;
    stage1_nan <= special_nan;
    stage1_infinite <= special_infinite;
    stage1_special_sign <= special_sign;
    stage1_tag <= in_tag;
  end

  // add in stage 2

  logic [SUM_WIDTH-1:0] operand_x;
  logic [SUM_WIDTH-1:0] operand_y;

  assign operand_x = stage1_merged_sum;
  assign operand_y = {stage1_merged_carry, 1'b0};

  // add with and without a carry in
  logic [SUM_WIDTH-1:0] half_sum;
  logic [SUM_WIDTH-1:0] group_generate [0:PREFIX_LEVELS];
  logic [SUM_WIDTH-1:0] group_propagate [0:PREFIX_LEVELS];
  logic [SUM_WIDTH-1:0] carry_zero;
  logic [SUM_WIDTH-1:0] carry_one;
  logic [SUM_WIDTH-1:0] total;
  logic [WINDOW-1:0]    total_plus_one;

  assign half_sum = operand_x ^ operand_y;
  assign group_generate[0] = operand_x & operand_y;
  assign group_propagate[0] = half_sum;

  for (genvar level = 1; level <= PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar position = 0; position < SUM_WIDTH; position++) begin : g_bit
      localparam int SOURCE = ((position >> (level - 1)) << (level - 1)) - 1;

      if (((position >> (level - 1)) & 1) == 1) begin : g_merge
        assign group_generate[level][position] = group_generate[level - 1][position]
                                               | (group_propagate[level - 1][position] & group_generate[level - 1][SOURCE]);
        assign group_propagate[level][position] = group_propagate[level - 1][position] & group_propagate[level - 1][SOURCE];
      end else begin : g_keep
        assign group_generate[level][position] = group_generate[level - 1][position];
        assign group_propagate[level][position] = group_propagate[level - 1][position];
      end
    end
  end

  assign carry_zero = {group_generate[PREFIX_LEVELS][SUM_WIDTH-2:0], 1'b0};
  assign carry_one = {group_generate[PREFIX_LEVELS][SUM_WIDTH-2:0] | group_propagate[PREFIX_LEVELS][SUM_WIDTH-2:0], 1'b1};
  assign total = half_sum ^ carry_zero;
  assign total_plus_one = half_sum[WINDOW-1:0] ^ carry_one[WINDOW-1:0];

  // A subtraction added the ones' complement of the addend. A carry out means
  // the product is larger, and the missing one is added unless addend bits
  // were shifted out. Otherwise the inverted total is the magnitude.
  logic              take_increment;
  logic              take_inverse;
  logic [WINDOW-1:0] magnitude;
  logic              sum_sign;

  assign take_increment = stage1_subtract & total[WINDOW] & !stage1_sticky;
  assign take_inverse = stage1_subtract & !total[WINDOW];
  assign magnitude = take_increment ? total_plus_one : total[WINDOW-1:0] ^ {WINDOW{take_inverse}};
  assign sum_sign = take_inverse ? stage1_sign_c : stage1_product_sign;

  logic [WINDOW-1:0]    stage2_magnitude;
  logic                 stage2_sticky;
  logic                 stage2_sign;
  logic                 stage2_zero_sign;
  logic [9:0]           stage2_exponent;
  logic                 stage2_nan;
  logic                 stage2_infinite;
  logic [TAG_WIDTH-1:0] stage2_tag;

  always_ff @(posedge stage2_clock) begin
    stage2_magnitude <= magnitude;
    stage2_sticky <= stage1_sticky;
    stage2_sign <= stage1_infinite ? stage1_special_sign : sum_sign;
    stage2_zero_sign <= stage1_product_sign & stage1_sign_c;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_tag <= stage1_tag;
  end

  // normalize in stage 3

  logic [6:0] leading_zeros;

  hme_leading_zeros #(
    .WIDTH(WINDOW)
  ) u_leading_zeros (
    .value(stage2_magnitude),
    .count(leading_zeros)
  );

  // shift left, largest step first
  logic [WINDOW-1:0] shift_step [0:7];

  assign shift_step[7] = stage2_magnitude;

  for (genvar step = 0; step < 7; step++) begin : g_normalize
    assign shift_step[step] = leading_zeros[step] ? shift_step[step + 1] << (1 << step) : shift_step[step + 1];
  end

  logic [WINDOW-1:0] normalized;
  logic [9:0]        normalized_exponent;

  assign normalized = shift_step[0];
  assign normalized_exponent = stage2_exponent + 10'd1 - {3'd0, leading_zeros};

  logic [23:0]          stage3_significand;
  logic                 stage3_guard;
  logic                 stage3_sticky;
  logic                 stage3_sign;
  logic                 stage3_zero_sign;
  logic [9:0]           stage3_exponent;
  logic                 stage3_nan;
  logic                 stage3_infinite;
  logic [TAG_WIDTH-1:0] stage3_tag;

  always_ff @(posedge stage3_clock) begin
    stage3_significand <= normalized[WINDOW-1:WINDOW-24];
    stage3_guard <= normalized[WINDOW-25];
    stage3_sticky <= stage2_sticky | (|normalized[WINDOW-26:0]);
    stage3_sign <= stage2_sign;
    stage3_zero_sign <= stage2_zero_sign;
    stage3_exponent <= normalized_exponent;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_tag <= stage2_tag;
  end

  // round and pack in stage 4

  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic        exact_zero;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  assign round_up = stage3_guard & (stage3_sticky | stage3_significand[0]);
  assign rounded = {1'b0, stage3_significand} + {24'd0, round_up};
  assign final_exponent = stage3_exponent + {9'd0, rounded[24]};
  // a zero sum has no leading one
  assign exact_zero = !stage3_significand[23];
  assign overflow = !final_exponent[9] && final_exponent[8:0] >= 9'd255;
  assign underflow = final_exponent[9] || final_exponent == 10'd0;

  always_comb begin
    if (stage3_nan) begin
      result = 32'h7FC0_0000;
    end else if (stage3_infinite) begin
      result = {stage3_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      result = {stage3_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {stage3_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {stage3_sign, 31'd0};
    end else begin
      result = {stage3_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  logic [31:0]          stage4_result;
  logic [TAG_WIDTH-1:0] stage4_tag;

  always_ff @(posedge stage4_clock) begin
    stage4_result <= result;
    stage4_tag <= stage3_tag;
  end

  assign out_valid = stage4_valid;
  assign out_result = stage4_result;
  assign out_tag = stage4_tag;

  // Addend bits below the window only occur under a much larger product,
  // which never cancels to zero.
  always_ff @(posedge core_clk) begin
    if (!core_reset && stage2_valid && !stage2_nan && !stage2_infinite) begin
      assert (!(stage2_sticky && stage2_magnitude == '0));
    end
  end

endmodule
