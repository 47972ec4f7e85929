#!/usr/bin/env python3
"""Clock insertion table of both levels from flow/report_clock_insertion.tcl's logs.

usage: clock_insertion.py FOLDER TILE_REPORT TOP_REPORT

FOLDER holds LEVEL_CORNER.log for tile and top at SS, TT and FF. Minimum and maximum come
from report_clock_latency (rising edge), the means from each level's sign-off report
(clock_arrival_CLOCK_func_CORNER_ns). Fails on a missing log, clock, figure or tile pin.
"""
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")


def latency(text, clock, path):
    block = re.search(r"Clock " + clock + r"\nrise -> rise\n(.*?)\n-+\n\s*([\d.]+)\s+([\d.]+) latency", text, re.S)
    if not block:
        sys.exit(f"{path}: no rising latency of {clock}")
    return float(block.group(2)), float(block.group(3))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder = sys.argv[1]
    reports = {level: json.load(open(path))["checks"]["clocks"]["figures"]
               for level, path in (("tile", sys.argv[2]), ("top", sys.argv[3]))}

    def mean(level, clock, corner):
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key not in reports[level]:
            sys.exit(f"no {key} in the {level} report")
        return reports[level][key]["value"] * 1e3

    print("corner  clk min / max / mean      axi_clk min / max / mean  tile pins, earliest to latest  "
          "in the tile, min / max / mean")
    for corner in CORNERS:
        texts = {}
        for level in ("tile", "top"):
            path = f"{folder}/{level}_{corner}.log"
            try:
                texts[level] = open(path).read()
            except OSError:
                sys.exit(f"no log {path}")
        clk = latency(texts["top"], "clk", f"{folder}/top_{corner}.log")
        axi = latency(texts["top"], "axi_clk", f"{folder}/top_{corner}.log")
        tile = latency(texts["tile"], "clk", f"{folder}/tile_{corner}.log")
        pins = [float(v) for v in re.findall(r"^tile pin \S+ \S+ (?:min|max) ([\d.]+)$", texts["top"], re.M)]
        if len(pins) != 16:
            sys.exit(f"{folder}/top_{corner}.log: {len(pins)} tile pin arrivals, not 16")
        print(f"{corner:6s}  {clk[0]:.1f} / {clk[1]:.1f} / {mean('top', 'clk', corner):.1f}    "
              f"{axi[0]:.1f} / {axi[1]:.1f} / {mean('top', 'axi_clk', corner):.1f}     "
              f"{min(pins):.1f} to {max(pins):.1f}                 "
              f"{tile[0]:.1f} / {tile[1]:.1f} / {mean('tile', 'clk', corner):.1f}")


if __name__ == "__main__":
    main()
