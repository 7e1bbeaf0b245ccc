#!/usr/bin/env python3
# ==========================================================================
# model_test.py
# Checks of the reference model against the specification
# ==========================================================================

import math
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gelu_table  # noqa: E402
import vte_model as model  # noqa: E402

RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        RESULTS["passed"] += 1
    else:
        RESULTS["failed"] += 1
        print(f"FAIL {name} {detail}")


# --------------------------------------------------------------------------
# Operators
# --------------------------------------------------------------------------


def test_operators():
    check("rshr positive half", int(model.rshr(3, 1)) == 2)
    check("rshr negative half", int(model.rshr(-3, 1)) == -1)
    check("rshr minus one", int(model.rshr(-1, 1)) == 0)
    check("rshr zero shift", int(model.rshr(-77, 0)) == -77)
    check("requant saturates", int(model.requant(1 << 20, 4)) == 127 and int(model.requant(-(1 << 20), 4)) == -128)
    check("bits", model.bits(1) == 1 and model.bits(255) == 8 and model.bits(256) == 9)
    check("trunc toward zero", model.trunc_div(7, -2) == -3 and model.trunc_div(-7, 2) == -3)


def test_gelu():
    table = gelu_table.table()
    check("gelu length", len(table) == 256)
    check("gelu at zero", table[128] == 0)
    check("gelu at ends", table[0] == 0 and table[255] == 127)
    check("gelu minimum", min(table) == -3)
    # No entry may sit within reach of float rounding of its half-way point
    margins = [abs((16 * gelu_table.gelu(x / 16) + 0.5) % 1.0) for x in range(-128, 128)]
    close = [x for x, m in zip(range(-128, 128), margins) if min(m, 1 - m) < 1e-9 and x != 0]
    check("gelu rounding margin", not close, str(close))


# --------------------------------------------------------------------------
# LayerNorm and softmax against floating point
# --------------------------------------------------------------------------


def test_layernorm():
    rng = np.random.default_rng(1)
    X = np.clip(np.round(rng.normal(0, 30, (64, 192))), -128, 127).astype(np.int64)
    Y = model.layernorm(X)
    ref = (X - X.mean(axis=1, keepdims=True)) / X.std(axis=1, keepdims=True) * 32
    error = np.abs(Y - np.clip(ref, -128, 127)).max()
    check("layernorm against float", error <= 2, f"max error {error}")
    flat = model.layernorm(np.full((1, 192), -5, dtype=np.int64))
    check("layernorm of a constant token", not flat.any())
    m_values = []
    for sd in range(1, 30000, 7):
        k = model.bits(sd)
        m_values.append(((1 << (k + 7)) - 1) // sd)
    check("layernorm multiplier range", min(m_values) >= 128 and max(m_values) <= 255)


def test_softmax():
    rng = np.random.default_rng(2)
    for tokens in (1, 2, 17, 128):
        s = rng.integers(-128, 128, size=(tokens, tokens))
        _, _, _, _, p = model.softmax_rows(s)
        ref = np.exp2((s - s.max(axis=1, keepdims=True)) / 8.0)
        ref = ref / ref.sum(axis=1, keepdims=True) * 128
        error = np.abs(p - np.minimum(127, ref)).max()
        check(f"softmax T={tokens} against float", error <= 1.5, f"max error {error}")
        check(f"softmax T={tokens} row sums", (p.sum(axis=1) <= 128).all())
    _, e, _, _, p = model.softmax_rows(np.array([[127, -128]]))
    check("softmax far tail", int(e[0, 1]) == 0 and int(p[0, 0]) == 127)


# --------------------------------------------------------------------------
# Merge rules
# --------------------------------------------------------------------------


def test_merge_count():
    expected = {1: 0, 2: 0, 3: 1, 4: 1, 5: 2, 32: 15, 33: 16, 34: 16, 128: 16}
    for tokens, count in expected.items():
        check(f"r_l at T={tokens}", model.merge_count(tokens, 16) == count)
    check("r_l below r", model.merge_count(33, 3) == 3)
    check("T=128 r=16 sequence", model.token_counts(128, 12, 16) ==
          [128, 112, 96, 80, 64, 48, 32, 17, 9, 5, 3, 2, 2])
    check("groups of 65", model.mlp_groups(65) == [22, 22, 21])
    check("groups of 33", model.mlp_groups(33) == [17, 16])
    check("groups of 32", model.mlp_groups(32) == [32])


def test_sorted_list():
    # Two rows of equal score keep their insertion order, the later behind
    rng = np.random.default_rng(3)
    tokens = 40
    key_sum = rng.integers(-300, 300, size=(tokens, 64))
    key_sum[5] = key_sum[4]
    key_sum[7] = key_sum[6]
    probs = [np.full((tokens, tokens), 3, dtype=np.int64) for _ in range(3)]
    entries = model.merge_scores(key_sum, probs)
    check("list holds 16 entries", len(entries) == 16)
    scores = [e[0] for e in entries]
    check("list ascending", scores == sorted(scores))
    order = [(e[0], e[1]) for e in entries]
    check("equal scores keep row order", all(not (a[0] == b[0] and a[1] > b[1]) for a, b in zip(order, order[1:])))
    check("identical keys merge first", entries[0][1:] in ((4, 5), (6, 7)))
    check("class token never a candidate", all(e[1] != 0 and e[2] != 0 for e in entries))


def test_weighted_average():
    a = np.array([10, -10, 127, -128])
    b = np.array([11, -11, 127, -128])
    check("average of two", list(model.weighted_average(a, b, 1, 1)) == [11, -10, 127, -128])
    check("average by size", list(model.weighted_average(np.array([0]), np.array([90]), 2, 1)) == [30])


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------


def test_layouts():
    rng = np.random.default_rng(4)
    weights = {name: rng.integers(-128, 128, size=shape) for name, shape in
               [("wq", (192, 192)), ("wk", (192, 192)), ("wv", (192, 192)), ("wo", (192, 192)),
                ("w1", (192, 768)), ("w2", (768, 192))]}
    slices = [model.slice_bytes(weights, n) for n in range(36)]
    back = model.weights_from_slices(slices)
    check("weight slices invert", all((back[k] == weights[k]).all() for k in weights))

    # Spot checks written straight from the beat table
    h, o, w, b = 2, 63, 11, 15
    check("K layout", slices[4 * h + 0][o * 12 + w][b] == weights["wk"][16 * w + b][64 * h + o])
    check("V layout", slices[4 * h + 1][o * 12 + w][b] == weights["wv"][16 * w + b][64 * h + o])
    check("Q layout", slices[4 * h + 2][o * 12 + w][b] == weights["wq"][16 * w + b][64 * h + o])
    o, w = 191, 3
    check("O layout", slices[4 * h + 3][o * 4 + w][b] == weights["wo"][64 * h + 16 * w + b][o])
    n, o, w = 11, 5, 7
    check("F1 layout", slices[12 + n][o * 12 + w][b] == weights["w1"][16 * w + b][64 * n + o])
    o, c, n = 2, 3, 40
    check("F2 layout", slices[24 + 4 * o + c][n * 12 + w][b] == weights["w2"][192 * c + 16 * w + b][64 * o + n])

    X = rng.integers(-128, 128, size=(5, 192))
    beats = model.token_beats(X)
    check("token beats invert", (model.tokens_from_beats(beats) == X).all())
    check("token byte order", (beats[13] & 0xFF) == (X[1][16] & 0xFF))
    cfg = {"T": 128, "L": 12, "r": 16, "s_q": 1, "s_k": 2, "s_v": 3, "s_score": 4, "s_o": 5, "s_fc1": 6,
           "s_fc2": 31}
    word = model.config_word(cfg)
    check("config word", word == 0x1F06_0504_0302_0110_0C80)
    check("stream plan length", [len(p) for p in model.stream_plan(128, 2, 16)] == [12 + 4 * 24, 12 + 3 * 24])


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------


def test_cases():
    folder = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(folder)):
        # checks/ holds the bad inputs of the layout checks, not a frame case
        if name == "checks":
            continue
        if not os.path.isdir(os.path.join(folder, name)) or name.startswith("tile_t128"):
            continue
        run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "vte_model.py"), "--case",
                              os.path.join(folder, name)], capture_output=True, text=True)
        check(f"case {name}", run.returncode == 0, run.stdout + run.stderr)


def main():
    test_operators()
    test_gelu()
    test_layernorm()
    test_softmax()
    test_merge_count()
    test_sorted_list()
    test_weighted_average()
    test_layouts()
    test_cases()
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
