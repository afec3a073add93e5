# Engine step

from dataclasses import dataclass

from . import fp32

LIMBS = 32
WINDINGS = 64
LIMBS_PER_CORE = 4
WINDINGS_PER_CORE = 8
PARAMETER_SLOTS = 12

ZERO = 0x00000000
ONE = 0x3F800000
TWO = 0x40000000

REGISTERS = ("H", "H0", "MIRR", "PHI", "Q", "K", "X", "T", "R")
CONSTANTS = {"+0": ZERO, "1.0": ONE, "2.0": TWO}


# Limb operation list
# Each entry is (destination, a, b, c, unit, dividend). A leading "-" flips the
# sign of an operand and "|name|" clears it. The unit chained behind the
# multiply-add is "fma" (none), "exp" or "div", and the divide takes the
# multiply-add result as its divisor.

def newton_iteration(first):
    # the first iteration also finishes the constant part of f
    head = [("K", "PHI", "-P6", "K", "fma", None)] if first else []
    return [("X", "H", "-P0", "Q", "exp", None)] + head + [
        ("R", "H", "1.0", "K", "fma", None),
        ("X", "X", "1.0", "1.0", "div", "2.0"),
        ("T", "X", "-P4", "P3", "fma", None),
        ("R", "X", "P2", "R", "fma", None),
        ("T", "X", "T", "1.0", "div", "R"),
        ("H", "T", "-1.0", "H", "fma", None),
    ]


# The order starts each long chain (exponential, divide) as early as its
# operands allow, which shortens a limb's dependency chain in the sequencer.
PROGRAM = (
    [
        ("Q", "Q", "-P1", "+0", "fma", None),
        ("K", "MIRR", "P5", "-P2", "fma", None),
    ]
    + newton_iteration(True)
    + newton_iteration(False)
    + newton_iteration(False)
    + [
        ("X", "H", "-P0", "Q", "exp", None),
        ("K", "H0", "-1.0", "H", "fma", None),
        ("K", "|K|", "P9", "+0", "fma", None),
        ("X", "X", "1.0", "1.0", "div", "2.0"),
        ("T", "X", "-P4", "P3", "fma", None),
        ("R", "X", "P8", "-P8", "fma", None),
        ("T", "X", "T", "1.0", "div", "P7"),
        ("Q", "MIRR", "-1.0", "R", "fma", None),
        ("R", "R", "P10", "+0", "fma", None),
        ("MIRR", "Q", "K", "MIRR", "fma", None),
        ("R", "MIRR", "P5", "R", "fma", None),
        ("K", "T", "-PHI", "H", "fma", None),
    ]
)
assert len(PROGRAM) == 36


def operand(token, registers, parameters):
    # apply sign modifiers
    if token.startswith("|"):
        return fp32.absolute(operand(token[1:-1], registers, parameters))
    if token.startswith("-"):
        return fp32.negate(operand(token[1:], registers, parameters))
    if token in CONSTANTS:
        return CONSTANTS[token]
    if token[0] == "P" and token[1:].isdigit():
        return parameters[int(token[1:])]
    return registers[token]


@dataclass
class LimbResult:
    field: int
    magnetization: int
    irreversible: int
    flux: int
    conductance: int
    current: int


def solve_limb(parameters, field, magnetization, irreversible, flux, trace=None):
    # load the context
    registers = dict.fromkeys(REGISTERS, ZERO)
    registers.update(H=field, H0=field, Q=magnetization, MIRR=irreversible, PHI=flux)

    # run the 36 issues
    for issue, (destination, a, b, c, unit, dividend) in enumerate(PROGRAM):
        result = fp32.fma(*(operand(token, registers, parameters) for token in (a, b, c)))
        if unit == "exp":
            result = fp32.exp(result)
        elif unit == "div":
            result = fp32.div(operand(dividend, registers, parameters), result)
        registers[destination] = result
        if trace is not None:
            trace.append((issue, destination, result))

    # retire
    return LimbResult(registers["H"], registers["R"], registers["MIRR"], registers["PHI"],
                      registers["T"], registers["K"])


@dataclass
class StepResult:
    flux: list
    limbs: list
    norton: list
    lambdas: list
    histories: list


class Engine:
    # Parameters and coupling are 32 x 12 and 32 x 8 lists of words. Limb state
    # words are [H, M, Mirr, flux], winding state words are [lambda, h]. Both
    # state memories and the Norton outputs are ping-pong banks, so an inactive
    # limb or winding keeps whatever its bank held before.

    def __init__(self, parameters, coupling, limb_state, winding_state):
        self.parameters = [list(row) for row in parameters]
        self.coupling = [list(row) for row in coupling]
        self.limb_banks = [[list(row) for row in limb_state], [list(row) for row in limb_state]]
        self.winding_banks = [[list(row) for row in winding_state], [list(row) for row in winding_state]]
        self.norton_banks = [[[ZERO, ZERO] for _ in range(WINDINGS)] for _ in range(2)]
        self.state_bank = 0
        self.norton_bank = 0
        self.steps = 0

    # host view: the state bank that the next step reads
    def limb_state(self):
        return [list(row) for row in self.limb_banks[self.state_bank]]

    def winding_state(self):
        return [list(row) for row in self.winding_banks[self.state_bank]]

    # host view: the Norton bank of the last finished step
    def norton_outputs(self):
        return [list(row) for row in self.norton_banks[self.norton_bank]]

    def step(self, half_dt, voltages, cores):
        if not 1 <= cores <= 8:
            raise ValueError("cores must be 1 to 8")
        read_limbs = self.limb_banks[self.state_bank]
        read_windings = self.winding_banks[self.state_bank]
        write_limbs = self.limb_banks[1 - self.state_bank]
        write_windings = self.winding_banks[1 - self.state_bank]
        write_norton = self.norton_banks[1 - self.norton_bank]
        active_limbs = LIMBS_PER_CORE * cores
        active_windings = WINDINGS_PER_CORE * cores

        # intake
        lambdas = [None] * WINDINGS
        histories = [None] * WINDINGS
        for winding in range(active_windings):
            history = read_windings[winding][1]
            lambdas[winding] = fp32.fma(half_dt, voltages[winding], history)
            histories[winding] = fp32.fma(half_dt, voltages[winding], lambdas[winding])
            write_windings[winding] = [lambdas[winding], histories[winding]]

        # flux
        fluxes = [None] * LIMBS
        for limb in range(active_limbs):
            core = limb // LIMBS_PER_CORE
            phi = ZERO
            for position in range(WINDINGS_PER_CORE):
                phi = fp32.fma(self.coupling[limb][position], lambdas[WINDINGS_PER_CORE * core + position], phi)
            fluxes[limb] = phi

        # Newton solve
        limbs = [None] * LIMBS
        for limb in range(active_limbs):
            field, magnetization, irreversible, _ = read_limbs[limb]
            result = solve_limb(self.parameters[limb], field, magnetization, irreversible, fluxes[limb])
            limbs[limb] = result
            write_limbs[limb] = [result.field, result.magnetization, result.irreversible, result.flux]

        # Norton sums in limb order
        for core in range(cores):
            for position in range(WINDINGS_PER_CORE):
                conductance = ZERO
                current = ZERO
                for limb in range(LIMBS_PER_CORE * core, LIMBS_PER_CORE * (core + 1)):
                    weight = self.coupling[limb][position]
                    conductance = fp32.fma(weight, limbs[limb].conductance, conductance)
                    current = fp32.fma(weight, limbs[limb].current, current)
                write_norton[WINDINGS_PER_CORE * core + position] = [conductance, current]

        # flip the banks
        self.state_bank ^= 1
        self.norton_bank ^= 1
        self.steps += 1
        norton = [list(write_norton[w]) for w in range(active_windings)]
        return StepResult(fluxes, limbs, norton, lambdas, histories)
