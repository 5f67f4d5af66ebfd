#!/usr/bin/env python3
"""East-west demand along the top's spine from the global router's guides.

Usage: guide_demand.py GUIDE_FILE SPINE_LOW_UM SPINE_HIGH_UM [BIN_UM]

For each bin of BIN_UM (default 20) along x, the guide length on M2, M4 and M6 inside the spine is divided
by the length of all tracks of that layer in the bin (spine height / pitch x bin width). A guide box spans
whole routing cells, so the shares read high against the wires that the detailed router draws; they serve
to compare runs. Prints one line a bin and the largest share of each layer, and fails on a file without
guides.
"""
import collections
import sys

PITCH_UM = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
DBU = 1000


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, low, high = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    width = float(sys.argv[4]) if len(sys.argv) == 5 else 20.0
    low_dbu, high_dbu, bin_dbu = low * DBU, high * DBU, int(width * DBU)
    demand = collections.defaultdict(collections.Counter)
    boxes = 0
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                sys.exit(f"unparsed guide line: {line.strip()}")
            boxes += 1
            layer = fields[4]
            if layer not in PITCH_UM or not low_dbu <= y0 <= high_dbu:
                continue
            start = x0
            while start < x1:
                end = min(x1, (start // bin_dbu + 1) * bin_dbu)
                demand[start // bin_dbu][layer] += (end - start) / DBU
                start = end
    if boxes == 0:
        sys.exit(f"no guides in {path}")
    peak = collections.Counter()
    for index in sorted(demand):
        shares = {}
        for layer, pitch in PITCH_UM.items():
            shares[layer] = 100.0 * demand[index][layer] / ((high - low) / pitch * width)
            peak[layer] = max(peak[layer], shares[layer])
        print(f"x {index * width:6.0f} " + " ".join(f"{layer} {share:3.0f}%" for layer, share in shares.items()))
    print("peak " + " ".join(f"{layer} {peak[layer]:.0f}%" for layer in PITCH_UM))


if __name__ == "__main__":
    main()
