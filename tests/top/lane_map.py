#!/usr/bin/env python3
"""Lane map of the design specification (Frame format, Words and rounds).

Writes one line per round d = 1 to 255 and lane k = 0 to 127, in that order,
holding the two components that the lane carries as four hex digits (first
end, second end). Component c is tile c >> 4, local index c & 15.
"""

import sys


def msb(value):
    return value.bit_length() - 1


def lane_ends(d):
    high = d >> 4
    low = d & 15
    ends = [None] * 128
    for t in range(16):
        if high == 0:
            m = msb(low)
            j = 0
            for x in range(16):
                if not (x >> m) & 1:
                    ends[8 * t + j] = ((t << 4) | x, (t << 4) | (x ^ low))
                    j += 1
        else:
            partner = t ^ high
            if (t >> msb(high)) & 1:
                continue
            lo, up = t, partner
            for j in range(8):
                ends[8 * lo + j] = ((lo << 4) | j, (up << 4) | (j ^ low))
                ends[8 * up + j] = ((lo << 4) | (8 + j), (up << 4) | ((8 + j) ^ low))
    return ends


def check(table):
    # every word carries one bit of every component, every bit is sent once
    bits = set()
    for d, ends in table.items():
        seen = sorted(c for pair in ends for c in pair)
        assert seen == list(range(256)), d
        for a, b in ends:
            assert a ^ b == d, (d, a, b)
            bits.add((min(a, b), max(a, b)))
    assert len(bits) == 256 * 255 // 2


def main():
    table = {d: lane_ends(d) for d in range(1, 256)}
    check(table)
    with open(sys.argv[1], "w") as out:
        for d in range(1, 256):
            for a, b in table[d]:
                out.write(f"{a:02x}{b:02x}\n")


if __name__ == "__main__":
    main()
