#!/usr/bin/env python3
"""Picks the cells to make faster or slower on late inputs' paths (the trim stages).

usage: trim_window.py candidates SLOW_FILE FAST_FILE SETUP_AIM HOLD_AIM > CANDIDATES
       trim_window.py choose SLOW_FILE FAST_FILE CHECKED_FILE SETUP_AIM HOLD_AIM > EDITS

SLOW_FILE and FAST_FILE are trim_measure's lines at SS (setup) and FF (hold), each corner timed
in a session of its own. For each port whose setup slack is under SETUP_AIM or whose hold slack
is under HOLD_AIM, every combination of the path's cells (each kept or made another cell) is
weighed by the sum of the single cells' changes that trim_measure timed ('alt' lines), and the
CANDIDATES best ones are listed. Those sums miss how a changed cell loads the cell before it and
edges the cell after it, by up to 12 ps on a path of delay cells, so trim_check times every
listed combination again with its cells in place (CHECKED_FILE), and 'choose' picks by those
timings, each taken as a change from the port's own timing in the same session:

1. first, setup and hold both at least FLOOR ps, or as close to it as the combinations come,
   hold's shortfall counted RATIO times;
2. then, setup above its aim by as much as RATIO times the hold slack above its own, since
   hold delay at FF costs about 1.95 times as much at SS in LVT cells.

Only cells that drive this one path are touched, and delay cells go only on nets of at most
SHORT_NET_UM, whose edge they would slow.

3. where the best timed combination still leaves setup under its aim, a hold cell of the path
   (an earlier round's 'hold' buffer, not at a port) may be removed instead, by an estimate:
   setup gains the cell's delay at SS and hold loses its delay at FF. A removal cannot be timed
   in place, so it is taken only if hold keeps REMOVE_GUARD ps above its aim on that estimate,
   and then only the hold cell with the smallest delay at FF. The next round times the result.
"""
import itertools
import re
import sys

RATIO = 1.95
# Both checks at least this much, for what the layout's routing of the picks moves (ps)
FLOOR = 1.0
# Longest net (half perimeter of its pins' cells, um) that a delay cell may drive
SHORT_NET_UM = 8.0
BUFFERS = ("BUFx",)
# Combinations of each port timed again
CANDIDATES = 30
# Hold above its aim that a removal must leave on its estimate (ps): three times the standard
# deviation of the summed estimates' error in hold on the tile's 8,385 timed candidates
REMOVE_GUARD = 3.6
HOLD_CELL = re.compile(r"^hold[0-9]+$")


def read(path):
    slack, cells, alts = {}, {}, {}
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
            elif words[0] == "alt" and len(words) == 5:
                port, inst, master, change = words[1:]
                alts.setdefault(port, {}).setdefault(inst, {})[master] = float(change)
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
    if not slack:
        sys.exit(f"{path}: no paths")
    return slack, cells, alts


def read_checked(path):
    base, combos = {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "base" and len(words) == 4:
                base[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "combo" and len(words) == 5:
                combos.setdefault(words[1], {})[int(words[2])] = (float(words[3]), float(words[4]))
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
    return base, combos


def score(s_new, h_new, setup_aim, hold_aim):
    return (min(0.0, s_new - FLOOR, RATIO * (h_new - FLOOR)),
            min(s_new - setup_aim, RATIO * (h_new - hold_aim)))


def ranked(port, s, h, slow, fast, setup_aim, hold_aim):
    """The port's combinations, best first by the summed estimate: (score, setup, hold, changes)."""
    slow_cells, slow_alts = slow[1], slow[2]
    fast_cells, fast_alts = fast[1], fast[2]
    options = {}
    for inst, (master, _, loads, _, span) in slow_cells.get(port, {}).items():
        if inst not in fast_cells.get(port, {}) or loads != 1:
            continue
        choices = [None]
        slow_alt = slow_alts.get(port, {}).get(inst, {})
        fast_alt = fast_alts.get(port, {}).get(inst, {})
        for target in sorted(set(slow_alt) & set(fast_alt)):
            if span > SHORT_NET_UM and not target.startswith(BUFFERS):
                continue
            choices.append((target, slow_alt[target], fast_alt[target]))
        options[inst] = choices
    insts = sorted(options)
    result = []
    for combo in itertools.product(*(options[i] for i in insts)):
        changes = tuple((inst, c[0]) for inst, c in zip(insts, combo) if c is not None)
        if not changes:
            continue
        s_new = s + sum(c[1] for c in combo if c is not None)
        h_new = h + sum(c[2] for c in combo if c is not None)
        result.append((score(s_new, h_new, setup_aim, hold_aim), s_new, h_new, changes))
    result.sort(key=lambda r: (r[0], -len(r[3])), reverse=True)
    return result


def removable(port, slow, fast, h, hold_aim):
    """The hold cell of the port's path whose removal leaves the most hold, if it leaves enough."""
    best = None
    for inst, (_, s_delay, loads, at_port, _) in slow[1].get(port, {}).items():
        if not HOLD_CELL.match(inst) or loads != 1 or at_port or inst not in fast[1].get(port, {}):
            continue
        f_delay = fast[1][port][inst][1]
        if h - f_delay < hold_aim + REMOVE_GUARD:
            continue
        if best is None or f_delay < best[2]:
            best = (inst, s_delay, f_delay)
    return best


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "candidates":
        mode, checked_file = "candidates", None
        setup_aim, hold_aim = float(sys.argv[4]), float(sys.argv[5])
    elif len(sys.argv) == 7 and sys.argv[1] == "choose":
        mode, checked_file = "choose", sys.argv[4]
        setup_aim, hold_aim = float(sys.argv[5]), float(sys.argv[6])
    else:
        sys.exit(__doc__)
    slow, fast = read(sys.argv[2]), read(sys.argv[3])
    if set(slow[0]) != set(fast[0]):
        sys.exit("the two corners time different ports")
    if checked_file:
        base, combos = read_checked(checked_file)
    picks, touched = [], 0
    for port in sorted(slow[0]):
        s, h = slow[0][port], fast[0][port]
        if s >= setup_aim and h >= hold_aim:
            continue
        listed = ranked(port, s, h, slow, fast, setup_aim, hold_aim)[:CANDIDATES]
        if mode == "candidates":
            for index, (_, _, _, changes) in enumerate(listed):
                print(f"cand {port} {index} " + ",".join(f"{inst}:{cell}" for inst, cell in changes))
            continue
        if listed and port not in base:
            sys.exit(f"{checked_file}: no timing of {port}")
        best = (score(s, h, setup_aim, hold_aim), s, h, ())
        for index, (_, s_sum, h_sum, changes) in enumerate(listed):
            if index not in combos.get(port, {}):
                sys.exit(f"{checked_file}: no timing of {port} candidate {index}")
            s_new = s + combos[port][index][0] - base[port][0]
            h_new = h + combos[port][index][1] - base[port][1]
            value = score(s_new, h_new, setup_aim, hold_aim)
            # a change must gain more than the timing's rounding
            if value[0] > best[0][0] + 0.01 or (value[0] >= best[0][0] - 0.01 and value[1] > best[0][1] + 0.01):
                best = (value, s_new, h_new, changes)
        if best[1] < setup_aim:
            removal = removable(port, slow, fast, h, hold_aim)
            if removal:
                inst, s_delay, f_delay = removal
                touched += 1
                picks.append(f"remove {inst}")
                print(f"{port}: setup {s:+.1f} -> {s + s_delay:+.1f} ps, hold {h:+.1f} -> {h - f_delay:+.1f} ps "
                      f"(estimated, {inst} removed)", file=sys.stderr)
                continue
        if best[3]:
            touched += 1
            picks += [f"resize {inst} {cell}" for inst, cell in best[3]]
            print(f"{port}: setup {s:+.1f} -> {best[1]:+.1f} ps, hold {h:+.1f} -> {best[2]:+.1f} ps (timed)",
                  file=sys.stderr)
    if mode == "choose":
        for pick in picks:
            print(pick)
        print(f"{touched} paths, {len(picks)} picks", file=sys.stderr)


if __name__ == "__main__":
    main()
