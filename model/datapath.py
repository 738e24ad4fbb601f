# ============================================================================
# datapath.py : fixed-point formats and word map of the lane
# ============================================================================
import math
import os

import numpy as np

# ----------------------------------------------------------------------------
# Polynomial datapath
# ----------------------------------------------------------------------------
P_FRACTION = 29          # fraction bits of the polynomial result P
TREE_DROP = 15           # tree bits below the P LSB
C0_BITS = 28
C1_BITS = 22
C2_BITS = 14
C1_SCALE = 20            # C1 LSB is 2^-20 of P per unit argument
C2_SCALE = 11            # C2 LSB is 2^-11 of P per unit argument squared

# ----------------------------------------------------------------------------
# Functions as seen by the table
# ----------------------------------------------------------------------------
LN2 = math.log(2.0)


def _log_h(a):
    m = a * 2.0**-23
    return 4.0 * np.log2(1.0 + m) - 4.0 * m


def _near_one(a):
    d = (a - 2.0**20) * 2.0**-24
    safe = np.where(d == 0, 1.0, d)
    series = (1 - d / 2 + d * d / 3) / LN2
    return 2.0 * np.where(np.abs(d) < 1e-12, series, np.log1p(safe) / safe / LN2)


# argument: bits of the table argument a
# unit: a has its LSB at 2^-unit
# c0_shift: 2 when C0 carries two more fraction bits
# linear: P units per LSB of a of the exact term added in the tree
# value: what P approximates, in P units; EXP2 and SIN stand for the LSB
# interval above their truncated argument and are fitted at its middle
FUNCTIONS = {
    "rcp":      dict(argument=23, unit=23, c0_shift=0, linear=0,
                     value=lambda a: 2.0 / (1.0 + a * 2.0**-23)),
    "rsq_even": dict(argument=23, unit=23, c0_shift=0, linear=0,
                     value=lambda a: 4.0 / np.sqrt(1.0 + a * 2.0**-23)),
    "rsq_odd":  dict(argument=23, unit=23, c0_shift=0, linear=0,
                     value=lambda a: 4.0 / np.sqrt(2.0 * (1.0 + a * 2.0**-23))),
    "log2":     dict(argument=23, unit=23, c0_shift=2, linear=4,
                     value=_log_h),
    "exp2":     dict(argument=24, unit=24, c0_shift=0, linear=0,
                     value=lambda a: 2.0 ** ((a + 0.5) * 2.0**-24)),
    "sin":      dict(argument=24, unit=24, c0_shift=0, linear=0,
                     value=lambda a: np.sin(np.pi / 2 * (a + 0.5) * 2.0**-24)),
    "near_one": dict(argument=21, unit=24, c0_shift=0, linear=0,
                     value=_near_one),
}
ORDER = ["rcp", "rsq_even", "rsq_odd", "log2", "exp2", "sin", "near_one"]


# ----------------------------------------------------------------------------
# Word map
# ----------------------------------------------------------------------------
def read_word_map(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wordmap.txt")
    regions = []
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        name, first, last, width, table, base = line
        regions.append(dict(name=name, first=int(first), last=int(last),
                            width=int(width), table=table, base=int(base)))
    return regions


def expand(regions):
    """One entry per index: (name, index) -> (table, address base, width)."""
    entries = {}
    for region in regions:
        name = region["name"]
        words = 1 if name == "near_one" else 2 ** (region["width"] - 4)
        for index in range(region["first"], region["last"] + 1):
            base = region["base"] + (index - region["first"]) * words
            entries[(name, index)] = (region["table"], base, region["width"], words)
    return entries


def check_word_map(entries):
    used = {"A": set(), "B": set()}
    for (name, index), (table, base, width, words) in entries.items():
        assert base % words == 0, (name, index)
        for address in range(base, base + words):
            assert address not in used[table], (name, index, address)
            used[table].add(address)
    for name in ORDER:
        count = 8 if name == "near_one" else 16
        for index in range(count):
            assert (name, index) in entries, (name, index)
    return len(used["A"]), len(used["B"])


# ----------------------------------------------------------------------------
# Bit-exact evaluation
# ----------------------------------------------------------------------------
def offset_of(a, name, width):
    unit = FUNCTIONS[name]["unit"]
    half = 1 << (unit - width)
    return (a & (2 * half - 1)) - half


def square_of(x, name):
    shift = 16 + 2 * (FUNCTIONS[name]["unit"] - 23)
    return (x * x) >> shift


def tree_terms(a, name, width, c1, c2):
    """Tree without C0, before the final drop, in units of 2^-44."""
    spec = FUNCTIONS[name]
    x = offset_of(a, name, width)
    sq = square_of(x, name)
    c1_shift = 24 - spec["unit"]
    total = (c1 * x << c1_shift) + (c2 * sq << 3)
    if spec["linear"]:
        total = total + (a << 23)
    return total


def c0_weight(name):
    """P LSBs per C0 LSB."""
    return 1 << (18 - FUNCTIONS[name]["c0_shift"] - TREE_DROP)


NEAR_ONE_DROP = 3        # P bits below the multiplicand of the near-one product


def evaluate(a, name, width, c0, c1, c2):
    p = (tree_terms(a, name, width, c1, c2) >> TREE_DROP) + c0 * c0_weight(name)
    if name == "near_one":
        p = (p >> NEAR_ONE_DROP) << NEAR_ONE_DROP
    return p


def pack_word(c0, c1, c2):
    return ((c0 & ((1 << C0_BITS) - 1)) << 36) | ((c1 & ((1 << C1_BITS) - 1)) << 14) | (c2 & ((1 << C2_BITS) - 1))
