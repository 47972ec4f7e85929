#!/usr/bin/env python3
"""Setup paths of a level by path class, and each port group's share of its cycle.

Reads the output of flow/report_path_classes.tcl (endpoints.tsv, port_paths.rpt,
vt_share.tsv) and writes the tables of the record Release 1.3, measure first, as
reStructuredText on stdout.

    path_classes.py LEVEL FOLDER PERIOD_PS [UNCERTAINTY_PS]

LEVEL is tile or top. Fails on a file that is missing or a line that it cannot read.
"""
import collections
import re
import sys

WORST_PATHS = 20  # paths of a class whose cells give its threshold-voltage mix

TILE_WEST = ("fetch_", "seg_", "store_")
CREDIT = re.compile(r"xcredit_")
TILE_UNIT = re.compile(r"^(u_[a-z_]+)\.")


def fail(message):
    print(f"path_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    rows = []
    try:
        with open(path) as f:
            header = f.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "startpoint", "slack_ps", "launch", "capture", "kind", "cells"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(f, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    fail(f"{path}:{number}: {len(fields)} fields")
                row = dict(zip(header, fields))
                row["slack_ps"] = float(row["slack_ps"])
                row["cells"] = [c.split("=", 1) for c in row["cells"].split()]
                rows.append(row)
    except OSError as error:
        fail(str(error))
    return rows


def is_port(pin):
    return "/" not in pin


def tile_class(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["kind"] == "gating":
        return "clock-gate enables"
    if CREDIT.search(start) or CREDIT.search(end):
        return "credit paths"
    if start.startswith("scan_") or end.startswith("scan_"):
        return "scan ports"
    if is_port(start):
        return "west inputs" if start.startswith(TILE_WEST) else "east inputs"
    if is_port(end):
        return "west outputs" if end.startswith(TILE_WEST) else "east outputs"
    match = TILE_UNIT.match(end)
    return f"inside, {match.group(1)}" if match else "inside, tile's own registers"


RESET = re.compile(r"^(g_core_reset|g_link_reset|u_core_reset|u_axi_reset|u_regs_copy|u_port_copy)")
REGISTERS = re.compile(r"^(u_watermark_regs|u_axi_regs)")
TILE_PIN = re.compile(r"^u_tile_\d+/")


def top_class(row):
    start, end = row["startpoint"], row["endpoint"]
    through = [name for name, _ in row["cells"]]
    if row["kind"] == "max_delay":
        return "reset pins to synchronisers"
    if row["launch"] and row["capture"] and row["launch"] != row["capture"]:
        return "clk-axi_clk crossings"
    if row["kind"] == "gating":
        return "clock-gate enables"
    if any(CREDIT.search(pin) for pin in (start, end)):
        return "credit paths"
    if start.startswith("axi_") or end.startswith("axi_"):
        return "register block (AXI ports)"
    if is_port(start) or is_port(end):
        port = start if is_port(start) else end
        if port.startswith("wm_"):
            return "watermark and register block"
        if port.startswith(TILE_WEST):
            return "tile west ports"
        return "other ports"
    if RESET.match(start):
        return "reset copies to their loads"
    if REGISTERS.match(start) or REGISTERS.match(end):
        return "watermark and register block"
    start_tile = any(TILE_PIN.match(start) for _ in [0]) or start.startswith("u_tile_")
    end_tile = TILE_PIN.match(end) is not None
    if start_tile or end_tile:
        return "tile east ports"
    if start.startswith("u_spine") and end.startswith("u_spine"):
        return "spine links"
    return "other register paths"


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return vt
    return "view" if master == "stitch_tile" else "other"


def class_table(rows, classify):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[classify(row)].append(row)
    lines = []
    for name, members in sorted(groups.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
        members.sort(key=lambda r: r["slack_ps"])
        mix = collections.Counter()
        for row in members[:WORST_PATHS]:
            for _, master in row["cells"]:
                mix[vt_of(master.split("/")[-1])] += 1
        total = sum(mix[vt] for vt in ("LVT", "RVT", "SLVT")) or 1
        mix_text = " / ".join(f"{100.0 * mix[vt] / total:.0f}" for vt in ("LVT", "RVT", "SLVT"))
        lines.append((name, len(members), f"{members[0]['slack_ps']:+.1f}", mix_text,
                      f"{members[0]['startpoint']} -> {members[0]['endpoint']}"))
    return lines


POINT = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.*)\)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$")


def port_groups(path):
    """Each group's worst path: (group, direction, figures) from a full_clock_expanded report."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    results = []
    for block in re.split(r"^=== group ", text, flags=re.M)[1:]:
        header, body = block.split("\n", 1)
        match = re.match(r"(\S+) \((in|out)\)", header)
        if not match:
            fail(f"{path}: group header {header!r}")
        group, direction = match.groups()
        if "No paths found" in body:
            results.append((group, direction, None))
            continue
        arrival_at = body.index("data arrival time")
        launch_part, required_part = body[:arrival_at], body[arrival_at:]
        figures = {}
        points = []  # (kind, delay, time, description) in the launch part
        external = None
        for line in launch_part.splitlines():
            point = POINT.match(line)
            if point:
                numbers = [float(x) for x in point.group(1).split()]
                points.append(("cell" if len(numbers) == 5 else "wire", numbers[-2], numbers[-1],
                               point.group(3), point.group(4)))
                continue
            timed = TIME_LINE.match(line)
            if timed and "external delay" in timed.group(3):
                external = (float(timed.group(1)), float(timed.group(2)), len(points))
        end_time = points[-1][2]
        if direction == "in":
            if external is None:
                fail(f"{path}: group {group} has no input external delay")
            delay, time, index = external
            reference = time - delay
            data = points[index:]
            start_time = time
        else:
            # the launching register's clock pin is the last clock point before its output
            index = max(i for i, p in enumerate(points)
                        if p[3].endswith(("/CLK", "/clk")) and p[0] == "wire")
            reference = points[index][2]
            data = points[index + 1:]
            start_time = reference
        figures["path"] = end_time - start_time
        figures["wire"] = sum(p[1] for p in data if p[0] == "wire")
        figures["cells"] = sum(p[1] for p in data if p[0] == "cell")
        required = {}
        capture_clock = None
        for line in required_part.splitlines()[1:]:
            point = POINT.match(line)
            if point:
                capture_clock = float(point.group(1).split()[-1])
                continue
            timed = TIME_LINE.match(line)
            if timed:
                label = timed.group(3)
                for key in ("clock uncertainty", "library setup time", "output external delay",
                            "clock reconvergence pessimism", "slack"):
                    if label.startswith(key):
                        required[key] = float(timed.group(1))
                if label.startswith("clock clk") or label.startswith("clock axi_clk"):
                    period = float(timed.group(1))
        slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack", required_part, flags=re.M)
        if capture_clock is None or not slack_match:
            fail(f"{path}: group {group}: no capture clock or slack")
        figures["slack"] = float(slack_match.group(1))
        capture = capture_clock - period
        figures["setup"] = -required.get("library setup time", 0.0)
        figures["crpr"] = required.get("clock reconvergence pessimism", 0.0)
        if direction == "in":
            figures["skew"] = reference - capture
        else:
            figures["skew"] = reference - capture
        if direction == "in":
            figures["outside"] = external[0]
        elif "output external delay" in required:
            figures["outside"] = -required["output external delay"]
        else:
            fail(f"{path}: group {group} has no output external delay")
        figures["period"] = period
        figures["uncertainty"] = -required.get("clock uncertainty", 0.0)
        figures["start"] = data[0][3] if data else ""
        figures["end"] = points[-1][3]
        results.append((group, direction, figures))
    return results


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: path_classes.py LEVEL FOLDER PERIOD_PS [UNCERTAINTY_PS]")
    level, folder, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    uncertainty = float(sys.argv[4]) if len(sys.argv) == 5 else 30.0
    if level not in ("tile", "top"):
        fail(f"unknown level {level}")
    rows = read_rows(f"{folder}/endpoints.tsv")
    failing = [r for r in rows if r["slack_ps"] < 0]
    classify = tile_class if level == "tile" else top_class
    print(f"Failing setup endpoints at SS: {len(failing)}\n")
    print(rst_table(["class", "failing", "worst ps", "LVT / RVT / SLVT % (worst paths)", "worst path"],
                    class_table(failing, classify)) if failing else "(none)")
    print()
    table = []
    for group, direction, figures in port_groups(f"{folder}/port_paths.rpt"):
        if figures is None:
            table.append((group, direction, "", "", "no path", "", "", "", "", ""))
            continue
        share = figures["period"] - figures["outside"] - figures["uncertainty"]
        used = figures["path"] + figures["setup"] + figures["skew"] - figures["crpr"]
        table.append((group, direction, f"{figures['outside']:.0f}", f"{share:.0f}", f"{figures['path']:.1f}",
                      f"{figures['wire']:.1f}", f"{figures['skew']:.1f}", f"{figures['setup']:.1f}",
                      f"{used:.1f}", f"{figures['slack']:+.1f}"))
        if abs(share - used - figures["slack"]) > 1.0:
            fail(f"group {group}: share {share} less used {used} is not the slack {figures['slack']}")
    print(rst_table(["group", "dir", "outside", "inside share", "pin-register", "of it wire",
                     "clock skew part", "setup", "used", "slack"], table))
    print()
    vt = dict(line.split("\t") for line in open(f"{folder}/vt_share.tsv").read().split("\n") if line)
    cells = sum(int(vt.get(k, 0)) for k in ("LVT", "RVT", "SLVT", "other"))
    print("Cells by threshold voltage: " + ", ".join(
        f"{k} {int(vt.get(k, 0))} ({100.0 * int(vt.get(k, 0)) / cells:.1f}%)" for k in ("LVT", "RVT", "SLVT")))


if __name__ == "__main__":
    main()
