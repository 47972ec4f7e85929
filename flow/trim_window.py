#!/usr/bin/env python3
"""Picks the hold cells to take out or make faster on late inputs' paths (the trim stages).

usage: trim_window.py SLOW_FILE FAST_FILE SETUP_AIM HOLD_AIM > EDITS

SLOW_FILE and FAST_FILE are trim_measure's lines at SS (setup) and FF (hold). For each port
whose setup slack is under SETUP_AIM or whose hold slack is under HOLD_AIM, the picks move the
two towards a balance: setup above its aim by as much as 1.95 times the hold slack above its
aim, since hold delay at FF costs about 1.95 times as much at SS in LVT cells. Where both
cannot meet their aims, the pick that leaves the smaller of the two shortfalls wins, hold's
counted 1.95 times. A cell's new delay at each corner is its measured delay scaled by the ratio of the
two cells' delays in the kit's tables at a small load; a removed cell takes its own delay out.
Only cells that drive this one path are touched, and the port's own buffer is never removed.
"""
import sys

# Delay at FF and SS (ps) of the LVT cells at about 1 fF and a sharp input edge, read from the
# kit's Liberty tables (input slew 8 ps at FF, 16 ps at SS)
CELLS = {
    "BUFx2_ASAP7_75t_L": (11.9, 23.3), "BUFx3_ASAP7_75t_L": (10.8, 21.1),
    "BUFx4_ASAP7_75t_L": (16.5, 31.3), "BUFx6f_ASAP7_75t_L": (10.5, 20.3),
    "HB1xp67_ASAP7_75t_L": (13.4, 26.8), "HB2xp67_ASAP7_75t_L": (19.9, 39.6),
    "HB3xp67_ASAP7_75t_L": (27.2, 53.8), "HB4xp67_ASAP7_75t_L": (35.5, 69.5),
    "BUFx2_ASAP7_75t_R": (14.1, 30.0), "BUFx3_ASAP7_75t_R": (12.8, 27.1),
    "BUFx4_ASAP7_75t_R": (19.4, 40.4), "BUFx6f_ASAP7_75t_R": (12.4, 26.0),
}
# Cells a path's cells may become: LVT only, delay cells not at a port, whose wire they drive
PORT_TARGETS = ["BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L"]
TARGETS = PORT_TARGETS + ["HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L"]
RATIO = 1.95
# Longest net (half perimeter of its pins' cells, um) that a delay cell may drive
SHORT_NET_UM = 8.0


def read(path):
    slack, cells = {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "bit" and len(words) == 3:
                slack[words[1]] = float(words[2])
            elif words[0] == "cell" and len(words) == 8:
                port, inst, master, delay, loads, at_port, span = words[1:]
                cells.setdefault(port, {})[inst] = (master, float(delay), int(loads), at_port == "1", float(span))
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
    if not slack:
        sys.exit(f"{path}: no paths")
    return slack, cells


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    slow, slow_cells = read(sys.argv[1])
    fast, fast_cells = read(sys.argv[2])
    setup_aim, hold_aim = float(sys.argv[3]), float(sys.argv[4])
    if set(slow) != set(fast):
        sys.exit("the two corners time different ports")
    picks, touched = [], 0
    for port in sorted(slow):
        s, h = slow[port], fast[port]
        if s >= setup_aim and h >= hold_aim:
            continue
        # cells on the path at both corners, driving this path alone, of a known kind
        options = {}
        for inst, (master, d_slow, loads, at_port, span) in slow_cells.get(port, {}).items():
            if inst not in fast_cells.get(port, {}) or loads != 1 or master not in CELLS:
                continue
            d_fast = fast_cells[port][inst][1]
            f0, s0 = CELLS[master]
            # a cell that drives a long wire is slower than the tables' small load: its new delay
            # does not scale with theirs, so it may only become another buffer
            light = d_slow <= 1.4 * s0 and span <= SHORT_NET_UM
            targets = TARGETS if light and not at_port else PORT_TARGETS
            choices = [("resize", m, d_fast * (CELLS[m][0] / f0 - 1), d_slow * (CELLS[m][1] / s0 - 1))
                       for m in targets if m != master]
            if not at_port:
                choices.append(("remove", None, -d_fast, -d_slow))
            options[inst] = choices

        def score(s_new, h_new):
            return min(s_new - setup_aim, RATIO * (h_new - hold_aim))

        chosen = {}
        while True:
            best = None
            for inst, choices in options.items():
                for choice in choices:
                    trial = dict(chosen)
                    trial[inst] = choice
                    s_new = s - sum(c[3] for c in trial.values())
                    h_new = h + sum(c[2] for c in trial.values())
                    value = score(s_new, h_new)
                    if best is None or value > best[0] + 0.01:
                        best = (value, inst, choice)
            current = score(s - sum(c[3] for c in chosen.values()), h + sum(c[2] for c in chosen.values()))
            if best is None or best[0] <= current + 0.01:
                break
            chosen[best[1]] = best[2]
        if chosen:
            touched += 1
            s_new = s - sum(c[3] for c in chosen.values())
            h_new = h + sum(c[2] for c in chosen.values())
            for inst, (verb, master, _, _) in sorted(chosen.items()):
                picks.append(f"remove {inst}" if verb == "remove" else f"resize {inst} {master}")
            print(f"{port}: setup {s:+.1f} -> {s_new:+.1f} ps, hold {h:+.1f} -> {h_new:+.1f} ps (estimate)",
                  file=sys.stderr)
    for pick in picks:
        print(pick)
    print(f"{touched} paths, {len(picks)} picks", file=sys.stderr)


if __name__ == "__main__":
    main()
