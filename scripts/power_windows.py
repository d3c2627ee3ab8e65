#!/usr/bin/env python3
"""Power windows from the bench's traces

Usage: power_windows.py PERIOD_NS LOG [LOG ...], where a log's name before
'.log' names its run.
"""

import os
import sys

TILE_SECTORS = 144
WORKLOAD_FROM = 3
WORKLOAD_TO = 21
IDLE_CYCLES = 500
POWER_ON = 4


def read(path):
    events = []
    end = None
    with open(path) as f:
        for line in f:
            if not line.startswith("PROBE "):
                continue
            words = line.split()
            if words[1] == "end":
                end = float(words[2])
            elif words[1] == "same_word":
                continue
            elif words[1] == "same_words":
                events.append(("same_words", int(words[2]), 0.0))
            elif words[1] == "descriptor":
                events.append(("descriptor", None, float(words[2])))
            else:
                events.append((words[1], int(words[2]), float(words[3])))
    if end is None:
        sys.exit(f"power_windows: {path} has no PROBE end line")
    return events, end


# Stretches with VDDX on, the core out of reset, no descriptor held and no
# memory test running
def idle_stretches(events, end):
    state = {"core_rst_n": 0, "power_state": 0, "vddx_good": 0, "engine_idle": 0, "bist_busy": 1}
    stretches = []
    start = None
    times = sorted({t for _, _, t in events} | {end})
    by_time = {}
    for name, value, t in events:
        by_time.setdefault(t, []).append((name, value))
    for t in times:
        for name, value in by_time.get(t, []):
            if name in state:
                state[name] = value
        quiet = (state["core_rst_n"] == 1 and state["power_state"] == POWER_ON
                 and state["vddx_good"] == 1 and state["engine_idle"] == 1
                 and state["bist_busy"] == 0)
        if quiet and start is None:
            start = t
        elif (not quiet or t == end) and start is not None:
            stretches.append((start, t))
            start = None
    return stretches


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    period = float(sys.argv[1])
    failed = False
    for path in sys.argv[2:]:
        run = os.path.basename(path).removesuffix(".log")
        events, end = read(path)
        print(f"{run}: ends at {end:.3f} ns")
        # Count cycles that read and write one word
        same = [value for name, value, _ in events if name == "same_words"]
        if not same:
            print(f"{run}: no count of cycles that read and write one word")
            failed = True
        else:
            print(f"{run}: {same[0]} cycles read and write one word of a register file")
            if same[0] > 0:
                print(f"{run}: FAIL a register file read and wrote one word in one cycle")
                failed = True
        # Place the peak window on the bench's read-rate measurement
        if run == "workload":
            requests = {value: t for name, value, t in events if name == "request"}
            first, last = WORKLOAD_FROM * TILE_SECTORS, WORKLOAD_TO * TILE_SECTORS
            if first not in requests or last not in requests:
                print(f"{run}: requests {first} and {last} not both traced")
                failed = True
            else:
                a, b = requests[first], requests[last]
                print(f"peak {run} {a:.3f} {b:.3f} ns, {(b - a) / period:.0f} cycles "
                      f"(requests {first} to {last})")
            rises = [t for name, value, t in events if name == "core_rst_n" and value == 1]
            if not rises:
                print(f"{run}: no release of the core reset traced")
                failed = True
            else:
                print(f"reset {run} 0.000 {rises[0]:.3f} ns, {rises[0] / period:.0f} cycles, VDDX off")
        # List the idle stretches long enough for a window
        for a, b in idle_stretches(events, end):
            cycles = (b - a) / period
            if cycles >= IDLE_CYCLES:
                print(f"idle {run} {a:.3f} {b:.3f} ns, {cycles:.0f} cycles, VDDX on")
    sys.exit(1 if failed else 0)


main()
