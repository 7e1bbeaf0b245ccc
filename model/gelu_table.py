#!/usr/bin/env python3
# ==========================================================================
# gelu_table.py
# GELU lookup table of the MLP
# ==========================================================================

import math
import sys


def gelu(u):
    return u * (1.0 + math.erf(u / math.sqrt(2.0))) / 2.0


def table():
    values = []
    for x in range(-128, 128):
        y = math.floor(16.0 * gelu(x / 16.0) + 0.5)
        values.append(max(-128, min(127, y)))
    return values


def main():
    fmt = sys.argv[1] if len(sys.argv) > 1 else "list"
    values = table()
    if fmt == "sv":
        # one case item per input code, two's complement byte on both sides
        for x, y in zip(range(-128, 128), values):
            print(f"      8'h{x & 0xFF:02x}: gelu = 8'h{y & 0xFF:02x};  // {x:4d} -> {y:4d}")
    else:
        for x, y in zip(range(-128, 128), values):
            print(f"{x:4d} {y:4d}")


if __name__ == "__main__":
    main()
