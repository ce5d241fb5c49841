#!/usr/bin/env python3
"""Enable duty of the register groups that synthesis gates, from a workload's activity.

usage: enable_duty.py SYNTH_GATES.txt NETLIST.v ACTIVITY.tcl [FLOP_DUTY.txt]

SYNTH_GATES.txt is the group table that synthesis writes (gate_hold). NETLIST.v and ACTIVITY.tcl
are an ungated layout's netlist and its sign-off activity. A flop whose D comes from a mux2 that
feeds back its own Q takes its enable from the mux's select pin. The table gives, for each group,
the enable duty (share of its own clock's cycles enabled) measured on such flops, or the highest
Q toggle rate per cycle of its flops where that is higher, since it bounds the duty from below.
FLOP_DUTY.txt, if named, receives one line for each gated flop with its group's duty, for
power_estimate.tcl.
"""
import re
import statistics
import sys


def read_groups(path):
    table = []
    started = False
    for line in open(path):
        if line.startswith("Clock gates from synthesis"):
            started = True
            continue
        if not started or not line.startswith("  "):
            continue
        fields = line.split()
        # An enable can hold a space ("\\name [1]"), so its count is the first whole number after it.
        count_at = next((index for index in range(2, len(fields)) if fields[index].isdigit()), None)
        if count_at is None:
            sys.exit(f"{path}: cannot read the group of {fields[0]}")
        flops = fields[count_at + 1:]
        if len(flops) != int(fields[count_at]):
            sys.exit(f"{path}: {fields[0]} lists {len(flops)} flops, not {fields[count_at]}")
        table.append((fields[0], " ".join(fields[1:count_at]), flops))
    if not table:
        sys.exit(f"{path}: no group table")
    return table


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip()
        cells[name] = (master, pins)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells, drivers


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        sys.exit(f"{path}: no activity of clk")
    return activity


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    flop_duty = open(sys.argv[4], "w") if len(sys.argv) == 5 else None
    groups = read_groups(sys.argv[1])
    cells, drivers = read_netlist(sys.argv[2])
    activity = read_activity(sys.argv[3])

    print(f"{'gate':<40} {'flops':>5} {'duty':>6} {'how':<10} enable, first flop")
    for gate, enable, flops in groups:
        duties = []
        toggles = []
        for flop in flops:
            if flop not in cells:
                continue
            master, pins = cells[flop]
            clock = activity.get(f"{flop}.CLK")
            q_rate = activity.get(f"{flop}.Q", (None,))[0]
            if clock and clock[0] > 0 and q_rate is not None:
                toggles.append(q_rate / (clock[0] / 2.0))
            mux = drivers.get(pins.get("D"))
            if mux is None or not cells[mux][0].startswith("sg13g2_mux2"):
                continue
            mux_pins = cells[mux][1]
            select = activity.get(f"{mux}.S")
            if select is None:
                continue
            if mux_pins.get("A0") == pins.get("Q"):
                duties.append(select[1])
            elif mux_pins.get("A1") == pins.get("Q"):
                duties.append(1.0 - select[1])
        # A mux select can be only part of the enable, so the Q rate still bounds it from below.
        bound = max(toggles) if toggles else None
        if duties and (bound is None or statistics.median(duties) >= bound):
            duty, how = statistics.median(duties), f"mux {len(duties)}"
        elif bound is not None:
            duty, how = bound, "Q bound"
        else:
            sys.exit(f"no activity for any flop of {gate} ({flops[0]})")
        print(f"{gate:<40} {len(flops):>5} {duty:>6.3f} {how:<10} {enable} {flops[0]}")
        if flop_duty:
            for flop in flops:
                flop_duty.write(f"{flop} {duty:.4f}\n")
    if flop_duty:
        flop_duty.close()


main()
