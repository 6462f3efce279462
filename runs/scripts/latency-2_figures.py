#!/usr/bin/env python3
# ============================================================================
# latency-2_figures.py
# Figures of run latency-2 from its simulation logs
# ============================================================================

import collections
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("FAIL: usage: latency-2_figures.py BUILD_FOLDER")
build = sys.argv[1]
# The bound that the Interface Specification, section 3.1, states: an access
# that waited through a core reset or was raised within STATED_M cycles of a
# reset's end is acknowledged up to STATED_N cycles after that end; later
# accesses take the idle latency of the rated clocks (bounds).
STATED_M = 16
STATED_N = 24
bounds = {"STATUS": 6, "DECODED": 6, "FAILED": 6, "LIMIT": 6,
          "READ_LOW": 7, "READ_HIGH": 7, "COMMIT": 7, "cfg-side": 1}


def load(pattern):
    rows = []
    for path in sorted(glob.glob(os.path.join(build, "runs", pattern))):
        for line in open(path):
            if not line.startswith("RL "):
                continue
            fields = line[3:].rstrip("\n").split("|")
            if len(fields) != 7 or fields[2] not in bounds:
                sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
            scenario, order, kind = fields[:3]
            try:
                d, latency, end, b2b = (int(f) for f in fields[3:])
            except ValueError:
                sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
            rows.append((scenario, order, kind, d, latency, end, b2b))
    if not rows:
        sys.exit(f"FAIL: no RL lines in {pattern}")
    return rows


def summary(title, rows):
    # M: the latest raise after the end whose latency exceeds the idle bound;
    # N: the latest acknowledge of an access raised before the end (and
    # acknowledged after it) or within M cycles after it. Returns the
    # accesses that break the stated bound.
    core = [r for r in rows if r[2] != "cfg-side"]
    over = [r for r in core if r[3] >= 1 and r[4] > bounds[r[2]]]
    m = max((r[3] for r in over), default=0)
    n = max((r[5] for r in core if r[3] <= m and r[5] >= 1), default=0)
    breaks = [r for r in core if (r[3] <= STATED_M and r[5] > STATED_N)
              or (r[3] > STATED_M and r[4] > bounds[r[2]])]
    cfg_side = [r for r in rows if r[2] == "cfg-side"]
    print(f"{title}")
    print(f"  accesses {len(rows)}, needing the core {len(core)}, waiting through the reset "
          f"{sum(1 for r in core if r[3] <= 0 and r[5] >= 1)}")
    print(f"  M (latest raise with latency over the idle bound) {m}")
    print(f"  N (latest reg_ack of an access raised before the end or up to M after) {n}")
    print(f"  raised after {STATED_M}: {sum(1 for r in core if r[3] > STATED_M)}; "
          f"accesses against the stated bound ({STATED_M}, {STATED_N}): {len(breaks)}")
    print(f"  cfg-side accesses {len(cfg_side)}, latency {sorted(set(r[4] for r in cfg_side))}")
    return breaks


failed = False
rated = load("reset_latency_s*.log")
for r in summary("all scenarios, rated clocks (four seeds)", rated)[:8]:
    failed = True
    print(f"  against the stated bound: {r[0]}, {r[1]} access {r[2]}: d={r[3]}, latency {r[4]}, "
          f"reg_ack edge {r[5]}")
for scenario in sorted(set(r[0] for r in rated)):
    summary(f"scenario '{scenario}', rated clocks", [r for r in rated if r[0] == scenario])

print("rated clocks, by raise edge d (cfg_clk edges after the pin's rise; 0 or less: before it)")
print("     d      n  max latency  max reg_ack edge  over idle bound")
by_d = collections.defaultdict(list)
for r in rated:
    if r[2] != "cfg-side" and r[5] >= 1:
        by_d[r[3]].append(r)
for d in sorted(by_d):
    group = by_d[d]
    print(f"  {d:4d} {len(group):6d} {max(r[4] for r in group):12d} {max(r[5] for r in group):17d} "
          f"{sum(1 for r in group if r[4] > bounds[r[2]]):16d}")

print(f"latest reg_ack edges of accesses raised up to {STATED_M} cycles after the end or before it, rated clocks")
for r in sorted((r for r in rated if r[3] <= STATED_M), key=lambda r: -r[5])[:8]:
    print(f"  {r[0]}, {r[1]} access {r[2]}: raised at d={r[3]}, latency {r[4]}, reg_ack edge {r[5]}")

print("commit_wait outcomes")
outcomes = collections.Counter()
for path in sorted(glob.glob(os.path.join(build, "runs", "commit_wait_*.log"))):
    name = os.path.basename(path)[:-4]
    for line in open(path):
        if line.startswith("CW "):
            what, result = line[3:].rstrip("\n").split(": ", 1)
            case = what.split(",")[0]
            if case == "case 3":
                cycle = re.search(r"in cycle (-?\d+) after", what)
                if not cycle:
                    sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
                case = f"case 3, cfg reset in cycle {cycle.group(1)}"
            outcomes[(name, case, result)] += 1
if not outcomes:
    sys.exit("FAIL: no CW lines")
for key in sorted(outcomes):
    print(f"  {key[0]:22s} {key[1]:32s} {key[2]:20s} {outcomes[key]:4d}")
    failed |= "neither" in key[2]
if failed:
    print("FAIL: an access broke the stated bound, or a table word was neither old nor new")
    sys.exit(1)
