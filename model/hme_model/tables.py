# Exponential and reciprocal tables

from decimal import Decimal, localcontext
from functools import lru_cache

EXP_ENTRIES = 256
RECIP_ENTRIES = 256

# 2^16 / (1 + (i + 0.5) / 256) is 2^25 / (513 + 2i)
RECIP_NUMERATOR = 1 << 25


@lru_cache(maxsize=None)
def exp_table():
    table = []
    with localcontext() as context:
        context.prec = 60
        for index in range(EXP_ENTRIES):
            exact = Decimal(2) ** 31 * Decimal(2) ** (Decimal(index) / 256)
            table.append(int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return tuple(table)


@lru_cache(maxsize=None)
def recip_table():
    table = []
    for index in range(RECIP_ENTRIES):
        divisor = 513 + 2 * index
        # round half up in integers
        table.append((2 * RECIP_NUMERATOR + divisor) // (2 * divisor))
    return tuple(table)
