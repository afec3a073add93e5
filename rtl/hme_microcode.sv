// Limb operation list

module hme_microcode
  import hme_pkg::*;
(
  input  logic [PC_WIDTH-1:0] pc,
  output operation_t          operation,
  output logic [8:0]          needs
);

  function automatic operation_t encode(
    input logic [4:0] source_a,
    input logic [4:0] source_b,
    input logic [4:0] source_c,
    input logic       absolute_a,
    input logic       negate_b,
    input logic       negate_c,
    input logic [1:0] kind,
    input logic [4:0] source_dividend,
    input logic [3:0] destination
  );
    operation_t result;
    result.source_a = source_a;
    result.source_b = source_b;
    result.source_c = source_c;
    result.absolute_a = absolute_a;
    result.negate_b = negate_b;
    result.negate_c = negate_c;
    result.kind = kind;
    result.source_dividend = source_dividend;
    result.destination = destination;
    return result;
  endfunction

  function automatic logic [8:0] register_bit(input logic [4:0] source);
    logic [8:0] result;
    result = '0;
    if (source <= SRC_R) begin
      result[source[3:0]] = 1'b1;
    end
    return result;
  endfunction

  // look up operation
  always_comb begin
    case (pc)
      6'd0: operation = encode(SRC_Q, SRC_P1, SRC_ZERO, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_Q);
      6'd1: operation = encode(SRC_MIRR, SRC_P5, SRC_P2, 1'b0, 1'b0, 1'b1, KIND_FMA, SRC_ZERO, REG_K);
      6'd2: operation = encode(SRC_H, SRC_P0, SRC_Q, 1'b0, 1'b1, 1'b0, KIND_EXP, SRC_ZERO, REG_X);
      6'd3: operation = encode(SRC_PHI, SRC_P6, SRC_K, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_K);
      6'd4: operation = encode(SRC_H, SRC_ONE, SRC_K, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd5: operation = encode(SRC_X, SRC_ONE, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_TWO, REG_X);
      6'd6: operation = encode(SRC_X, SRC_P4, SRC_P3, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_T);
      6'd7: operation = encode(SRC_X, SRC_P2, SRC_R, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd8: operation = encode(SRC_X, SRC_T, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_R, REG_T);
      6'd9: operation = encode(SRC_T, SRC_ONE, SRC_H, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_H);
      6'd10: operation = encode(SRC_H, SRC_P0, SRC_Q, 1'b0, 1'b1, 1'b0, KIND_EXP, SRC_ZERO, REG_X);
      6'd11: operation = encode(SRC_H, SRC_ONE, SRC_K, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd12: operation = encode(SRC_X, SRC_ONE, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_TWO, REG_X);
      6'd13: operation = encode(SRC_X, SRC_P4, SRC_P3, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_T);
      6'd14: operation = encode(SRC_X, SRC_P2, SRC_R, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd15: operation = encode(SRC_X, SRC_T, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_R, REG_T);
      6'd16: operation = encode(SRC_T, SRC_ONE, SRC_H, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_H);
      6'd17: operation = encode(SRC_H, SRC_P0, SRC_Q, 1'b0, 1'b1, 1'b0, KIND_EXP, SRC_ZERO, REG_X);
      6'd18: operation = encode(SRC_H, SRC_ONE, SRC_K, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd19: operation = encode(SRC_X, SRC_ONE, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_TWO, REG_X);
      6'd20: operation = encode(SRC_X, SRC_P4, SRC_P3, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_T);
      6'd21: operation = encode(SRC_X, SRC_P2, SRC_R, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd22: operation = encode(SRC_X, SRC_T, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_R, REG_T);
      6'd23: operation = encode(SRC_T, SRC_ONE, SRC_H, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_H);
      6'd24: operation = encode(SRC_H, SRC_P0, SRC_Q, 1'b0, 1'b1, 1'b0, KIND_EXP, SRC_ZERO, REG_X);
      6'd25: operation = encode(SRC_H0, SRC_ONE, SRC_H, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_K);
      6'd26: operation = encode(SRC_K, SRC_P9, SRC_ZERO, 1'b1, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_K);
      6'd27: operation = encode(SRC_X, SRC_ONE, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_TWO, REG_X);
      6'd28: operation = encode(SRC_X, SRC_P4, SRC_P3, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_T);
      6'd29: operation = encode(SRC_X, SRC_P8, SRC_P8, 1'b0, 1'b0, 1'b1, KIND_FMA, SRC_ZERO, REG_R);
      6'd30: operation = encode(SRC_X, SRC_T, SRC_ONE, 1'b0, 1'b0, 1'b0, KIND_DIVIDE, SRC_P7, REG_T);
      6'd31: operation = encode(SRC_MIRR, SRC_ONE, SRC_R, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_Q);
      6'd32: operation = encode(SRC_R, SRC_P10, SRC_ZERO, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd33: operation = encode(SRC_Q, SRC_K, SRC_MIRR, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_MIRR);
      6'd34: operation = encode(SRC_MIRR, SRC_P5, SRC_R, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_R);
      6'd35: operation = encode(SRC_T, SRC_PHI, SRC_H, 1'b0, 1'b1, 1'b0, KIND_FMA, SRC_ZERO, REG_K);
      default: operation = encode(SRC_ZERO, SRC_ZERO, SRC_ZERO, 1'b0, 1'b0, 1'b0, KIND_FMA, SRC_ZERO, REG_H);
    endcase
  end

  // collect sources and destination for the scoreboard
  always_comb begin
    needs = register_bit(operation.source_a);
    needs = needs | register_bit(operation.source_b);
    needs = needs | register_bit(operation.source_c);
    needs = needs | register_bit(operation.source_dividend);
    needs = needs | register_bit({1'b0, operation.destination});
  end

endmodule
