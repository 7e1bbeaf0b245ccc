#!/usr/bin/env python3
# ==========================================================================
# vte_model.py
# Bit-exact reference model of the VTE
# ==========================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gelu_table  # noqa: E402

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

CHANNELS = 192
HEADS = 3
HEAD_DIM = 64
HIDDEN = 768
MAX_TOKENS = 128
MAX_LAYERS = 12
MAX_MERGE = 16
SLICE_BEATS = 768
WORDS_PER_TOKEN = 12
TILES = 6
GROUP_TOKENS = 32
LIST_ENTRIES = 16

EXP = [32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867]
GELU = np.array(gelu_table.table(), dtype=np.int64)

# Slice numbering inside one weight set
SLICES_PER_SET = 36
ATTN_SLICES = 12
KIND_K, KIND_V, KIND_Q, KIND_O = 0, 1, 2, 3

SHIFT_NAMES = ["s_q", "s_k", "s_v", "s_score", "s_o", "s_fc1", "s_fc2"]

# --------------------------------------------------------------------------
# Operators
# --------------------------------------------------------------------------


def i64(x):
    return np.asarray(x, dtype=np.int64)


def sat8(x):
    return np.clip(i64(x), -128, 127)


def sat16(x):
    return np.clip(i64(x), -32768, 32767)


def rshr(x, s):
    x = i64(x)
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def requant(acc, s):
    return sat8(rshr(acc, s))


def isqrt(v):
    return math.isqrt(int(v))


def bits(x):
    return int(x).bit_length()


def merge_count(tokens, merge):
    return min(merge, (tokens + 1) // 2 - 1)


def mlp_groups(tokens):
    count = -(-tokens // GROUP_TOKENS)
    base = tokens // count
    extra = tokens - count * base
    return [base + 1] * extra + [base] * (count - extra)


def token_counts(tokens, layers, merge):
    counts = [tokens]
    for _ in range(layers):
        counts.append(counts[-1] - merge_count(counts[-1], merge))
    return counts


# --------------------------------------------------------------------------
# Dump of intermediate values
# --------------------------------------------------------------------------


class Dump:
    def __init__(self, folder=None):
        self.folder = folder
        if folder:
            os.makedirs(folder, exist_ok=True)

    def __call__(self, name, value):
        if not self.folder:
            return
        value = np.atleast_1d(np.asarray(value))
        path = os.path.join(self.folder, name + ".txt")
        with open(path, "w") as out:
            if value.size == 0:
                out.write("\n")
            elif value.ndim == 1:
                out.write(" ".join(str(int(v)) for v in value) + "\n")
            else:
                for row in value.reshape(value.shape[0], -1):
                    out.write(" ".join(str(int(v)) for v in row) + "\n")

    def text(self, name, lines):
        if not self.folder:
            return
        with open(os.path.join(self.folder, name + ".txt"), "w") as out:
            for line in lines:
                out.write(line + "\n")


NO_DUMP = Dump()

# --------------------------------------------------------------------------
# LayerNorm, projections, attention, MLP
# --------------------------------------------------------------------------


def layernorm_token(x):
    x = [int(v) for v in x]
    s1 = sum(x)
    s2 = sum(v * v for v in x)
    v = CHANNELS * s2 - s1 * s1
    sd = max(1, isqrt(v))
    k = bits(sd)
    m = ((1 << (k + 7)) - 1) // sd
    y = rshr((CHANNELS * i64(x) - s1) * m, k + 2)
    return sat8(y)


def layernorm(X):
    return np.stack([layernorm_token(row) for row in X]) if len(X) else i64(X)


def project(X, W, shift):
    return requant(i64(X) @ i64(W), shift)


def softmax_rows(s):
    m = s.max(axis=1, keepdims=True)
    t = m - s
    exp = i64(EXP)
    e = exp[t % 8] >> (t // 8)
    total = e.sum(axis=1, keepdims=True)
    recip = (1 << 31) // total
    p = np.minimum(127, (e * recip) >> 24)
    return t, e, total[:, 0], recip[:, 0], p


def attention(Q, K, V, s_score, dump=NO_DUMP, tag=""):
    a = i64(Q) @ i64(K).T
    s = requant(a, s_score)
    t, e, total, recip, p = softmax_rows(s)
    o = sat8(rshr(p @ i64(V), 7))
    dump(tag + "score_acc", a)
    dump(tag + "score", s)
    dump(tag + "exp", e)
    dump(tag + "exp_sum", total)
    dump(tag + "recip", recip)
    dump(tag + "prob", p)
    dump(tag + "attn_out", o)
    return p, o


def mlp(X, W1, W2, cfg, dump=NO_DUMP, tag=""):
    ln = layernorm(X)
    hidden = GELU[requant(ln @ i64(W1), cfg["s_fc1"]) + 128]
    acc = hidden @ i64(W2)
    z = requant(acc, cfg["s_fc2"])
    out = sat8(i64(X) + z)
    dump(tag + "ln2", ln)
    dump(tag + "fc1", requant(ln @ i64(W1), cfg["s_fc1"]))
    dump(tag + "hidden", hidden)
    dump(tag + "fc2_acc", acc)
    dump(tag + "fc2", z)
    dump(tag + "out", out)
    return out


def weighted_average(a, b, size_a, size_b):
    w = (1 << 16) // (size_a + size_b)
    return sat8(rshr((size_a * i64(a) + size_b * i64(b)) * w, 16))


# --------------------------------------------------------------------------
# Merge scoring
# --------------------------------------------------------------------------


def trunc_div(numerator, d):
    q = abs(numerator) // abs(d)
    return q if (numerator >= 0) == (d > 0) else -q


def merge_scores(key_sum, probs, dump=NO_DUMP, tag=""):
    """Scores, row minima and the sorted list of spec section 3."""
    tokens = key_sum.shape[0]
    set_a = list(range(2, tokens, 2))
    set_b = list(range(1, tokens, 2))

    norm = (key_sum * key_sum).sum(axis=1)
    length = np.array([max(1, isqrt(n)) for n in norm], dtype=np.int64)
    inverse = (1 << 22) // length
    kn = np.clip(rshr(key_sum * inverse[:, None], 15), -127, 127)

    impr = sum(p[0, :] for p in probs)
    unimp = sum(p[:, 0] for p in probs)
    weight = np.minimum(255, (16 * impr) // np.maximum(1, unimp))
    square = weight * weight

    cos = kn[set_a] @ kn[set_b].T if set_a and set_b else np.zeros((len(set_a), len(set_b)), np.int64)
    q = (cos * np.abs(cos)) >> 14
    d = q + 16
    u = np.zeros_like(d)
    for index, value in np.ndenumerate(d):
        u[index] = 32767 if value == 0 else max(-32768, min(32767, trunc_div(1 << 20, int(value))))

    score = np.zeros_like(u)
    for ia, i in enumerate(set_a):
        for jb, j in enumerate(set_b):
            prod = (int(square[i]) + int(square[j]) + 1) * int(u[ia, jb])
            score[ia, jb] = max(-32768, min(32767, prod >> 10))
    score_u = score & 0xFFFF

    best = []
    for ia, i in enumerate(set_a):
        row = score_u[ia]
        jb = int(np.argmin(row))  # first index on a tie, so smallest j
        best.append((int(row[jb]), i, set_b[jb]))

    # Sorted list: a new entry goes behind equal scores, the 17th falls off
    entries = []
    for value, i, j in best:
        position = len(entries)
        while position > 0 and entries[position - 1][0] > value:
            position -= 1
        if position < LIST_ENTRIES:
            entries.insert(position, (value, i, j))
            del entries[LIST_ENTRIES:]

    dump(tag + "key_sum", key_sum)
    dump(tag + "key_norm", norm)
    dump(tag + "key_len", length)
    dump(tag + "key_inv", inverse)
    dump(tag + "key_normalized", kn)
    dump(tag + "importance_row", impr)
    dump(tag + "importance_col", unimp)
    dump(tag + "importance_w", weight)
    dump(tag + "cos", cos)
    dump(tag + "cos_sq", q)
    dump(tag + "inverse_term", u)
    dump(tag + "pair_score", score_u)
    dump.text(tag + "row_min", [f"i={i} j={j} score={v}" for v, i, j in best])
    dump.text(tag + "sorted_list", [f"{n} i={i} j={j} score={v}" for n, (v, i, j) in enumerate(entries)])
    return entries


def apply_merge(X, sizes, pairs):
    X = i64(X).copy()
    sizes = list(sizes)
    sources = set()
    for i, j in pairs:
        X[j] = weighted_average(X[j], X[i], sizes[j], sizes[i])
        sizes[j] += sizes[i]
        sources.add(i)
    keep = [t for t in range(len(X)) if t not in sources]
    return X[keep], [sizes[t] for t in keep]


# --------------------------------------------------------------------------
# Layer and frame
# --------------------------------------------------------------------------


def run_layer(X, sizes, weights, cfg, dump=NO_DUMP, tag=""):
    tokens = len(X)
    ln = layernorm(X)
    dump(tag + "input", X)
    dump(tag + "sizes_in", sizes)
    dump(tag + "ln1", ln)

    key_sum = np.zeros((tokens, HEAD_DIM), dtype=np.int64)
    probs = []
    residual = i64(X).copy()
    for h in range(HEADS):
        cols = slice(HEAD_DIM * h, HEAD_DIM * (h + 1))
        K = project(ln, weights["wk"][:, cols], cfg["s_k"])
        V = project(ln, weights["wv"][:, cols], cfg["s_v"])
        Q = project(ln, weights["wq"][:, cols], cfg["s_q"])
        key_sum += K
        htag = f"{tag}h{h}_"
        dump(htag + "k", K)
        dump(htag + "v", V)
        dump(htag + "q", Q)
        p, o = attention(Q, K, V, cfg["s_score"], dump, htag)
        probs.append(p)
        z = project(o, weights["wo"][cols, :], cfg["s_o"])
        residual = sat8(residual + z)
        dump(htag + "o_proj", z)
        dump(htag + "residual", residual)

    merges = merge_count(tokens, cfg["r"])
    entries = merge_scores(key_sum, probs, dump, tag)
    pairs = [(i, j) for _, i, j in entries[:merges]]
    merged, sizes = apply_merge(residual, sizes, pairs)
    dump.text(tag + "merge_pairs", [f"i={i} j={j}" for i, j in pairs])
    dump(tag + "merged", merged)
    dump(tag + "sizes_out", sizes)

    out = np.zeros_like(merged)
    start = 0
    for g, count in enumerate(mlp_groups(len(merged))):
        rows = slice(start, start + count)
        out[rows] = mlp(merged[rows], weights["w1"], weights["w2"], cfg, dump, f"{tag}g{g}_")
        start += count
    dump(tag + "output", out)
    return out, sizes


def run_frame(X, layer_weights, cfg, dump=NO_DUMP):
    X = i64(X)
    sizes = [1] * len(X)
    for layer in range(cfg["L"]):
        X, sizes = run_layer(X, sizes, layer_weights[layer], cfg, dump, f"l{layer}_")
    return X


# --------------------------------------------------------------------------
# Weight stream
# --------------------------------------------------------------------------


def slice_bytes(weights, index):
    """Beats of slice `index` (0 to 35) of one layer's weights, as 768 x 16 bytes."""
    if index < ATTN_SLICES:
        h, kind = divmod(index, 4)
        if kind == KIND_O:
            block = weights["wo"][HEAD_DIM * h:HEAD_DIM * (h + 1), :]    # 64 in x 192 out
            return block.T.reshape(CHANNELS, 4, 16).reshape(SLICE_BEATS, 16)
        name = ["wk", "wv", "wq"][kind]
        block = weights[name][:, HEAD_DIM * h:HEAD_DIM * (h + 1)]       # 192 in x 64 out
    elif index < ATTN_SLICES + 12:
        n = index - ATTN_SLICES
        block = weights["w1"][:, HEAD_DIM * n:HEAD_DIM * (n + 1)]
    else:
        o, c = divmod(index - ATTN_SLICES - 12, 4)
        block = weights["w2"][CHANNELS * c:CHANNELS * (c + 1), HEAD_DIM * o:HEAD_DIM * (o + 1)]
    return block.T.reshape(HEAD_DIM, 12, 16).reshape(SLICE_BEATS, 16)


def weights_from_slices(slices):
    """Inverse of slice_bytes over the 36 slices of one layer."""
    w = {name: np.zeros((CHANNELS, CHANNELS), np.int64) for name in ("wq", "wk", "wv", "wo")}
    w["w1"] = np.zeros((CHANNELS, HIDDEN), np.int64)
    w["w2"] = np.zeros((HIDDEN, CHANNELS), np.int64)
    for index in range(SLICES_PER_SET):
        beats = i64(slices[index])
        if index < ATTN_SLICES:
            h, kind = divmod(index, 4)
            if kind == KIND_O:
                w["wo"][HEAD_DIM * h:HEAD_DIM * (h + 1), :] = beats.reshape(CHANNELS, HEAD_DIM).T
                continue
            name = ["wk", "wv", "wq"][kind]
            w[name][:, HEAD_DIM * h:HEAD_DIM * (h + 1)] = beats.reshape(HEAD_DIM, CHANNELS).T
        elif index < ATTN_SLICES + 12:
            n = index - ATTN_SLICES
            w["w1"][:, HEAD_DIM * n:HEAD_DIM * (n + 1)] = beats.reshape(HEAD_DIM, CHANNELS).T
        else:
            o, c = divmod(index - ATTN_SLICES - 12, 4)
            w["w2"][CHANNELS * c:CHANNELS * (c + 1), HEAD_DIM * o:HEAD_DIM * (o + 1)] = \
                beats.reshape(HEAD_DIM, CHANNELS).T
    return w


def stream_plan(tokens, layers, merge):
    """Slice numbers (0 to 35 within the layer's weights) of a frame, layer by layer."""
    counts = token_counts(tokens, layers, merge)
    plan = []
    for layer in range(layers):
        slices = list(range(ATTN_SLICES))
        for _ in mlp_groups(counts[layer + 1]):
            slices += list(range(ATTN_SLICES, SLICES_PER_SET))
        plan.append(slices)
    return plan


# --------------------------------------------------------------------------
# Beat layouts
# --------------------------------------------------------------------------


def beat_value(row_bytes):
    value = 0
    for b, byte in enumerate(row_bytes):
        value |= (int(byte) & 0xFF) << (8 * b)
    return value


def beat_bytes(value):
    out = []
    for b in range(16):
        byte = (value >> (8 * b)) & 0xFF
        out.append(byte - 256 if byte > 127 else byte)
    return out


def token_beats(X):
    return [beat_value(X[t, 16 * w:16 * (w + 1)]) for t in range(len(X)) for w in range(WORDS_PER_TOKEN)]


def tokens_from_beats(beats):
    X = [beat_bytes(v) for v in beats]
    return i64(X).reshape(-1, CHANNELS)


def result_words(X):
    """The tile's 32-bit result words: word 0 of a beat is its bits 31:0."""
    words = []
    for beat in token_beats(X):
        words += [(beat >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    return words


def config_word(cfg):
    word = cfg["T"] & 0xFF
    word |= (cfg["L"] & 0xF) << 8
    word |= (cfg["r"] & 0x1F) << 16
    for n, name in enumerate(SHIFT_NAMES):
        word |= (cfg[name] & 0x1F) << (24 + 8 * n)
    return word


def register_values(cfg):
    return {
        0x10: cfg["T"],
        0x14: cfg["L"],
        0x18: cfg["r"],
        0x1C: cfg["s_q"] | cfg["s_k"] << 8 | cfg["s_v"] << 16,
        0x20: cfg["s_score"] | cfg["s_o"] << 8,
        0x24: cfg["s_fc1"] | cfg["s_fc2"] << 8,
    }


# --------------------------------------------------------------------------
# Top: the frame on every tile, results tile 0 to 5
# --------------------------------------------------------------------------


def run_top(tile_tokens, layer_weights, cfg, dump_folder=None):
    results = []
    for tile, X in enumerate(tile_tokens):
        dump = Dump(os.path.join(dump_folder, f"tile{tile}")) if dump_folder else NO_DUMP
        results.append(run_frame(X, layer_weights, cfg, dump))
    beats = []
    for tile, Y in enumerate(results):
        tile_beats = token_beats(Y)
        for n, value in enumerate(tile_beats):
            beats.append((value, tile, n == len(tile_beats) - 1))
    return results, beats


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

META_WORDS = 64


def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_weight_sets(path):
    beats = read_hex(path)
    sets = []
    per_set = SLICES_PER_SET * SLICE_BEATS
    for s in range(len(beats) // per_set):
        slices = []
        for n in range(SLICES_PER_SET):
            start = s * per_set + n * SLICE_BEATS
            slices.append([beat_bytes(v) for v in beats[start:start + SLICE_BEATS]])
        sets.append(weights_from_slices(slices))
    return sets


def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    cfg = {"T": meta[0], "L": meta[1], "r": meta[2]}
    for n, name in enumerate(SHIFT_NAMES):
        cfg[name] = meta[3 + n]
    tiles = meta[10]
    weight_set = meta[13:13 + cfg["L"]]
    tokens = tokens_from_beats(read_hex(os.path.join(folder, "tokens.hex")))
    tile_tokens = [tokens[n * cfg["T"]:(n + 1) * cfg["T"]] for n in range(tiles)]
    expect = read_hex(os.path.join(folder, "expect.hex"))
    plan = read_hex(os.path.join(folder, "plan.hex"))
    return cfg, tiles, weight_set, tile_tokens, expect, plan


def main():
    parser = argparse.ArgumentParser(description="VTE reference model")
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--weights", default=None, help="weight sets (default: weights.hex beside the case)")
    parser.add_argument("--dump", default=None, help="folder for intermediate values, per tile, layer and phase")
    args = parser.parse_args()

    cfg, tiles, weight_set, tile_tokens, expect, plan = read_case(args.case)
    weights_path = args.weights or os.path.join(os.path.dirname(os.path.normpath(args.case)), "weights.hex")
    sets = read_weight_sets(weights_path)
    layer_weights = [sets[n] for n in weight_set]

    results, beats = run_top(tile_tokens, layer_weights, cfg, args.dump)
    got = [value for value, _, _ in beats]
    counts = token_counts(cfg["T"], cfg["L"], cfg["r"])
    print(f"case {args.case}: T={cfg['T']} L={cfg['L']} r={cfg['r']} tiles={tiles} tokens per layer {counts}")
    print(f"config word {config_word(cfg):032x}")

    expected_plan = []
    for layer, slices in enumerate(stream_plan(cfg["T"], cfg["L"], cfg["r"])):
        expected_plan += [weight_set[layer] * SLICES_PER_SET + n for n in slices]
    if plan != expected_plan:
        print("MISMATCH plan.hex against the stream order")
        return 1
    for n, (a, b) in enumerate(zip(got, expect)):
        if a != b:
            print(f"MISMATCH result beat {n}: model {a:032x} file {b:032x}")
            return 1
    if len(got) != len(expect):
        print(f"MISMATCH result beats: model {len(got)} file {len(expect)}")
        return 1
    print(f"{len(got)} result beats match expect.hex")
    if args.dump:
        print(f"intermediate values in {args.dump}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
