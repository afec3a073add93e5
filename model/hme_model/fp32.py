# FP32 arithmetic of the engine

from .tables import exp_table, recip_table

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
MAGNITUDE = 0x7FFFFFFF

# ties to even in normal use, ties away only for the fault check
rounding_mode = "nearest_even"


def is_nan(word):
    return (word & MAGNITUDE) > INFINITY


def is_inf(word):
    return (word & MAGNITUDE) == INFINITY


def is_zero(word):
    # subnormals read as zero
    return (word & INFINITY) == 0


def sign_of(word):
    return (word >> 31) & 1


def exponent_of(word):
    return (word >> 23) & 0xFF


def significand_of(word):
    return (word & 0x7FFFFF) | 0x800000


def negate(word):
    return word ^ SIGN_BIT


def absolute(word):
    return word & MAGNITUDE


def round_up(kept, rest, half):
    if rest > half:
        return True
    if rest == half:
        if rounding_mode == "nearest_even":
            return bool(kept & 1)
        return True
    return False


def pack(sign, exponent, significand):
    # significand in [2^23, 2^24], exponent biased before carry handling
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < 1:
        return sign << 31
    if exponent > 254:
        return (sign << 31) | INFINITY
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def round_exact(sign, magnitude, scale):
    # round magnitude * 2^scale to 24 bits, unbounded exponent
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        if round_up(kept, rest, 1 << (shift - 1)):
            kept += 1
    else:
        kept = magnitude << -shift
    return pack(sign, scale + shift + 23 + 127, kept)


def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_sign = sign_of(a) ^ sign_of(b)
    addend_sign = sign_of(c)

    # infinite operands
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return QUIET_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and addend_sign != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | INFINITY
    if is_inf(c):
        return (addend_sign << 31) | INFINITY

    # zero product or zero addend
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return (product_sign & addend_sign) << 31
    if product_zero:
        return c
    product = significand_of(a) * significand_of(b)
    product_scale = exponent_of(a) + exponent_of(b) - 2 * 150
    if is_zero(c):
        return round_exact(product_sign, product, product_scale)

    # exact sum
    addend = significand_of(c)
    addend_scale = exponent_of(c) - 150
    scale = min(product_scale, addend_scale)
    total = (-product if product_sign else product) << (product_scale - scale)
    total += (-addend if addend_sign else addend) << (addend_scale - scale)
    if total == 0:
        return 0
    return round_exact(int(total < 0), abs(total), scale)


def div_significand(dividend, divisor):
    # seed and second-order correction, returns q in [2^24, 2^26)
    seed = recip_table()[(divisor >> 15) & 0xFF]
    error = ((1 << 39) - divisor * seed) >> 15
    quotient = (dividend * seed) >> 14
    error_squared = (error * error) >> 24
    correction = error + error_squared
    return quotient + ((quotient * correction) >> 24)


def div(n, d):
    if is_nan(n) or is_nan(d):
        return QUIET_NAN
    sign = sign_of(n) ^ sign_of(d)

    # special operands
    if (is_zero(n) and is_zero(d)) or (is_inf(n) and is_inf(d)):
        return QUIET_NAN
    if is_inf(n) or is_zero(d):
        return (sign << 31) | INFINITY
    if is_inf(d) or is_zero(n):
        return sign << 31

    # quotient and rounding
    q = div_significand(significand_of(n), significand_of(d))
    if not (1 << 24) <= q < (1 << 26):
        raise ArithmeticError(f"divide quotient {q:#x} out of range for {n:08x} / {d:08x}")
    if q >= 1 << 25:
        kept, rest, half = q >> 2, q & 3, 2
        exponent = exponent_of(n) - exponent_of(d) + 127
    else:
        kept, rest, half = q >> 1, q & 1, 1
        exponent = exponent_of(n) - exponent_of(d) + 126
    if round_up(kept, rest, half):
        kept += 1
    return pack(sign, exponent, kept)


LOG2E_Q30 = 1549082005
LN2_Q16 = 45426


def exp_mantissa(fixed):
    # fixed is trunc(x * 2^24) as a signed integer, returns (n, m)
    scaled = (fixed * LOG2E_Q30) >> 30
    whole = scaled >> 24
    index = (scaled >> 16) & 0xFF
    remainder = scaled & 0xFFFF
    u = (remainder * LN2_Q16) >> 16
    p = u + ((u * u) >> 25)
    entry = exp_table()[index]
    return whole, entry + ((entry * p) >> 24)


def exp(x):
    if is_nan(x):
        return QUIET_NAN
    negative = sign_of(x)
    if is_inf(x):
        return 0 if negative else INFINITY

    # range limit and fixed-point input
    if is_zero(x):
        fixed = 0
    else:
        exponent = exponent_of(x)
        if exponent >= 134:
            return 0 if negative else INFINITY
        significand = significand_of(x)
        if exponent >= 126:
            fixed = significand << (exponent - 126)
        else:
            fixed = significand >> (126 - exponent)
        if negative:
            fixed = -fixed

    # table, polynomial and rounding
    whole, m = exp_mantissa(fixed)
    if not (1 << 31) <= m < (1 << 32):
        raise ArithmeticError(f"exponential mantissa {m:#x} out of range for {x:08x}")
    kept = m >> 8
    if round_up(kept, m & 0xFF, 0x80):
        kept += 1
    return pack(0, whole + 127, kept)
