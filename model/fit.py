#!/usr/bin/env python3
# ============================================================================
# fit.py : minimax coefficient fit with shared C0 per pair
# ============================================================================
import argparse
import math
import os

import numpy as np

import datapath as dp

LN2 = math.log(2.0)


# ----------------------------------------------------------------------------
# Tolerance per argument, in P units
# ----------------------------------------------------------------------------
def ulp_of(value):
    value = np.abs(value)
    return 2.0 ** (np.floor(np.log2(np.maximum(value, 1e-300))) - 23)


def tolerance(name, a):
    if name == "rcp":
        return np.full(a.shape, 2.0**-23)
    if name in ("rsq_even", "rsq_odd"):
        return np.full(a.shape, 2.0**-22)
    if name == "exp2":
        return np.full(a.shape, 2.0**-23)
    if name == "sin":
        return np.full(a.shape, 2.0**-22)
    if name == "near_one":
        return dp.FUNCTIONS[name]["value"](a) * 2.0**-24
    # log2: the tightest exponent that still uses the main table
    m = a * 2.0**-23
    value = np.log2(1.0 + m)
    tight = np.full(a.shape, 2.0**-23)
    upper = m >= 1.0 / 16
    tight = np.where(upper, np.minimum(tight, ulp_of(value)), tight)
    lower = m < 7.0 / 8
    tight = np.where(lower, np.minimum(tight, ulp_of(1.0 - value)), tight)
    return 4.0 * tight


def target(name, a):
    return dp.FUNCTIONS[name]["value"](a.astype(np.float64))


# ----------------------------------------------------------------------------
# Weighted minimax by Lawson iteration, batched over pairs
# ----------------------------------------------------------------------------
def lawson(basis, values, weights, iterations=300):
    pairs, points, unknowns = basis.shape
    weighted = basis * weights[..., None]
    goal = values * weights
    u = np.full((pairs, points), 1.0 / points)
    for _ in range(iterations):
        normal = np.einsum("pnk,pn,pnl->pkl", weighted, u, weighted)
        right = np.einsum("pnk,pn,pn->pk", weighted, u, goal)
        coeff = np.linalg.solve(normal + 1e-40 * np.eye(unknowns), right[..., None])[..., 0]
        error = np.abs(np.einsum("pnk,pk->pn", weighted, coeff) - goal)
        u = u * error + 1e-300
        u /= u.sum(axis=1, keepdims=True)
    return coeff


# ----------------------------------------------------------------------------
# One region: every pair fitted, quantized and tuned bit-exactly
# ----------------------------------------------------------------------------
def pair_arguments(name, width, pair_start):
    unit = dp.FUNCTIONS[name]["unit"]
    size = 1 << (unit - width + 1)
    return pair_start + np.arange(size, dtype=np.int64)


def best_c0(error, tol, weight):
    # minimise max |error + c*weight| / tol over integer c; convex in c
    def cost(c):
        return np.max(np.abs(error + c * weight) / tol)
    low = int(math.floor(-(error.max()) / weight)) - 2
    high = int(math.ceil(-(error.min()) / weight)) + 2
    while high - low > 2:
        third = (high - low) // 3
        if cost(low + third) <= cost(high - third):
            high = high - third
        else:
            low = low + third
    return min(((c, cost(c)) for c in range(low, high + 1)), key=lambda item: item[1])


def fit_pair(name, width, pair_start, samples=96):
    spec = dp.FUNCTIONS[name]
    unit = spec["unit"]
    a = pair_arguments(name, width, pair_start)
    x = dp.offset_of(a, name, width)
    t = x * 2.0**-unit
    goal = target(name, a)
    exact_goal = goal + (spec["linear"] * a * 2.0**-23 if spec["linear"] else 0.0)
    tol = tolerance(name, a)

    # float minimax on a subsample
    step = max(1, len(a) // (2 * samples))
    pick = np.unique(np.concatenate([np.arange(0, len(a), step), [len(a) // 2 - 1, len(a) // 2, len(a) - 1]]))
    ts = t[pick]
    left = ts < 0
    basis = np.stack([np.ones_like(ts), ts * left, ts * ts * left, ts * ~left, ts * ts * ~left], -1)
    coeff = lawson(basis[None], goal[pick][None], 1.0 / tol[pick][None])[0]

    # quantize C2, refit C0 and C1
    c2_left = int(round(coeff[2] * 2**dp.C2_SCALE))
    c2_right = int(round(coeff[4] * 2**dp.C2_SCALE))
    rest = goal[pick] - np.where(left, c2_left, c2_right) * 2.0**-dp.C2_SCALE * ts * ts
    basis = np.stack([np.ones_like(ts), ts * left, ts * ~left], -1)
    coeff = lawson(basis[None], rest[None], 1.0 / tol[pick][None])[0]
    c1_left = int(round(coeff[1] * 2**dp.C1_SCALE))
    c1_right = int(round(coeff[2] * 2**dp.C1_SCALE))

    # C0 and small moves of C1, C2 against the bit-exact datapath
    side = x >= 0
    weight = dp.c0_weight(name) * 2.0**-dp.P_FRACTION

    def trial(c1l, c2l, c1r, c2r):
        c1 = np.where(side, c1r, c1l)
        c2 = np.where(side, c2r, c2l)
        error = dp.evaluate(a, name, width, 0, c1, c2) * 2.0**-dp.P_FRACTION - exact_goal
        c0, worst = best_c0(error[::4] if len(a) > 4096 else error, tol[::4] if len(a) > 4096 else tol, weight)
        return c0, worst

    current = (c1_left, c2_left, c1_right, c2_right)
    c0, worst = trial(*current)
    improved = True
    rounds = 0
    while improved and rounds < 4:
        improved = False
        rounds += 1
        for position in range(4):
            for delta in (-1, 1):
                candidate = list(current)
                candidate[position] += delta
                c0_try, worst_try = trial(*candidate)
                if worst_try < worst - 1e-9:
                    current, c0, worst = tuple(candidate), c0_try, worst_try
                    improved = True
    c1_left, c2_left, c1_right, c2_right = current

    # exhaustive error for the final C0
    c1 = np.where(side, c1_right, c1_left)
    c2 = np.where(side, c2_right, c2_left)
    error = dp.evaluate(a, name, width, 0, c1, c2) * 2.0**-dp.P_FRACTION - exact_goal
    c0, worst = best_c0(error, tol, weight)
    assert 0 <= c0 < (1 << dp.C0_BITS), (name, pair_start, c0)
    for value, bits in ((c1_left, dp.C1_BITS), (c1_right, dp.C1_BITS), (c2_left, dp.C2_BITS), (c2_right, dp.C2_BITS)):
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (name, pair_start, value, bits)
    return dict(c0=c0, left=(c1_left, c2_left), right=(c1_right, c2_right), worst=worst)


def pairs_of(name, entries):
    """Table, address of the left word, width and first argument of every pair."""
    spec = dp.FUNCTIONS[name]
    if name == "near_one":
        segment = 1 << (spec["unit"] - 6)
        for index in range(0, 8, 2):
            table, base, width, _ = entries[(name, index)]
            yield table, base, width, index * segment
        return
    span = 1 << (spec["argument"] - 4)
    for index in range(16):
        table, base, width, words = entries[(name, index)]
        segment = 1 << (spec["unit"] - width)
        for pair in range(words // 2):
            yield table, base + 2 * pair, width, index * span + 2 * pair * segment


def fit_all():
    entries = dp.expand(dp.read_word_map())
    dp.check_word_map(entries)
    tables = {"A": [None] * 256, "B": [None] * 256}
    for name in dp.ORDER:
        worst = 0.0
        for table, address, width, start in pairs_of(name, entries):
            result = fit_pair(name, width, start)
            worst = max(worst, result["worst"])
            tables[table][address] = dp.pack_word(result["c0"], *result["left"])
            tables[table][address + 1] = dp.pack_word(result["c0"], *result["right"])
        print(f"{name:9s} worst before rounding {worst:.4f}", flush=True)
    assert all(word is not None for table in tables.values() for word in table)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tables = fit_all()
    os.makedirs(args.out, exist_ok=True)
    for table in ("A", "B"):
        with open(os.path.join(args.out, f"table_{table.lower()}.hex"), "w") as handle:
            handle.write(f"// table {table} image, generated by model/fit.py\n")
            for word in tables[table]:
                handle.write(f"{word:016x}\n")


if __name__ == "__main__":
    main()
