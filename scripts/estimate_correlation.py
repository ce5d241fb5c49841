#!/usr/bin/env python3
# Global-route estimate against routed extraction: estimate_correlation.py ESTIMATE ROUTED ROUTED_SLOW_SPEF
# ESTIMATE and ROUTED are OUT prefixes of estimate_correlation.tcl; ROUTED was run with ESTIMATE.paths.
# Prints reStructuredText tables.
import re
import statistics
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: estimate_correlation.py ESTIMATE ROUTED ROUTED_SLOW_SPEF")
estimate, routed, routed_spef = sys.argv[1:]


def fail(message):
    sys.exit(f"estimate-correlation: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


def words(line):
    # Tcl list of plain words and braced names
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def summary(prefix):
    text = read(f"{prefix}.summary")
    match = re.fullmatch(r"setup (\S+) tns (\S+) hold_slow (\S+) hold_fast (\S+)\s*", text)
    if not match:
        fail(f"{prefix}.summary: unparsed '{text.strip()}'")
    return [float(value) for value in match.groups()]


def endpoints(prefix):
    found = {}
    for line in read(f"{prefix}.endpoints").splitlines():
        name, _, slack = line.rpartition(" ")
        if not name:
            fail(f"{prefix}.endpoints: unparsed '{line}'")
        found.setdefault(name, float(slack))
    return found


def paths(text, name):
    found = {}
    for line in text.splitlines():
        field = words(line)
        if field[0] == "PATH":
            found.setdefault(int(field[1]), {}).update(slack=float(field[2]), start=field[3], end=field[4], points=[])
        elif field[0] == "POINT":
            found[int(field[1])]["points"].append((field[2], float(field[3])))
        elif field[0] == "ENDSLACK":
            found.setdefault(int(field[1]), {})["endslack"] = float(field[2])
        else:
            fail(f"{name}: unparsed '{line}'")
    return found


def forced(prefix, source):
    # the block of ROUTED.forced that came from SOURCE
    blocks = re.split(r"^SOURCE (\S+)\n", read(f"{prefix}.forced"), flags=re.M)
    for name, text in zip(blocks[1::2], blocks[2::2]):
        if name == source:
            return paths(text, f"{prefix}.forced")
    fail(f"{prefix}.forced holds no paths of {source}")


def clocks(prefix):
    return {field[0]: float(field[1]) for field in map(words, read(f"{prefix}.clocks").splitlines())}


def net_caps(path):
    # total capacitance of each net in fF, as the SPEF's unit scales it
    names, caps, unit = {}, {}, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(total) * unit
            elif line[:1] == "*" and line[1:2].isdigit() and not caps:
                key, _, value = line.strip().partition(" ")
                names[key] = value
    if unit is None or not caps:
        fail(f"{path}: no capacitance unit or no nets")
    return caps


def lengths(prefix):
    found = {}
    for line in read(f"{prefix}.lengths.csv").splitlines()[1:]:
        field = line.split()
        if len(field) < 3 or field[0] not in ("grt:", "drt:"):
            fail(f"{prefix}.lengths.csv: unparsed '{line}'")
        found[field[1].replace("\\", "")] = float(field[2])
    return found


# Totals
rows = []
for label, values in (("estimate", summary(estimate)), ("routed", summary(routed))):
    rows.append([label] + [f"{value:+.3f}" for value in values])
print(table(["slow corner (ns)", "setup WNS", "setup TNS", "hold WNS slow", "hold WNS fast"], rows))

# Worst endpoints of each side, slack both ways
estimate_ends, routed_ends = endpoints(estimate), endpoints(routed)
for label, prefix in (("routed", routed), ("estimate", estimate)):
    rows = []
    differences = []
    for path in paths(read(f"{prefix}.paths"), f"{prefix}.paths").values():
        name = path["end"]
        both = [estimate_ends.get(name), routed_ends.get(name)]
        if None in both:
            rows.append([name, *(f"{value:+.3f}" if value is not None else "not listed" for value in both), ""])
            continue
        differences.append(both[0] - both[1])
        rows.append([name, f"{both[0]:+.3f}", f"{both[1]:+.3f}", f"{both[0] - both[1]:+.3f}"])
    print(table([f"endpoint (20 worst, {label})", "estimate", "routed", "difference"], rows))
    if differences:
        print(f"Mean difference {statistics.mean(differences):+.3f} ns, mean magnitude "
              f"{statistics.mean(abs(value) for value in differences):.3f} ns, largest "
              f"{max(differences, key=abs):+.3f} ns.\n")

# Where the difference comes from, on the estimate's worst paths
# Each column is the estimate's delay less the routed one on the same pins: clock arrival at the
# launching and capturing flops, clock to output, cell arcs and net arcs of the data path.
own = paths(read(f"{estimate}.paths"), f"{estimate}.paths")
other = forced(routed, Path(f"{estimate}.paths").name)
own_clocks, other_clocks = clocks(estimate), clocks(routed)
rows = []
for index, path in own.items():
    if index not in other or not other[index].get("points"):
        fail(f"routed run has no path through the pins of estimate path {index}")
    mine, theirs = path["points"], other[index]["points"]
    if [pin for pin, _ in mine] != [pin for pin, _ in theirs]:
        fail(f"estimate path {index} took other pins in the routed run")
    start, end = (pin.rsplit("/", 1)[0] for pin in (path["start"], path["end"]))
    launch = own_clocks.get(start, 0.0) - other_clocks.get(start, 0.0)
    capture = own_clocks.get(end, 0.0) - other_clocks.get(end, 0.0)
    cells = nets = 0.0
    for k in range(1, len(mine)):
        change = (mine[k][1] - mine[k - 1][1]) - (theirs[k][1] - theirs[k - 1][1])
        if mine[k][0].rsplit("/", 1)[0] == mine[k - 1][0].rsplit("/", 1)[0]:
            cells += change
        else:
            nets += change
    clock_to_output = (mine[0][1] - own_clocks.get(start, 0.0)) - (theirs[0][1] - other_clocks.get(start, 0.0))
    rows.append([path["end"], f"{path['slack']:+.3f}", f"{other[index]['slack']:+.3f}",
                 f"{path['slack'] - other[index]['slack']:+.3f}", f"{launch:+.3f}", f"{clock_to_output + cells:+.3f}", f"{nets:+.3f}", f"{capture:+.3f}",
                 len(mine) // 2])
print(table(["endpoint (20 worst, estimate)", "estimate", "routed", "difference", "launch clock", "cells",
             "nets", "capture clock", "stages"], rows))

# Net capacitance by routed length
estimate_caps, routed_caps = net_caps(f"{estimate}_slow.spef"), net_caps(routed_spef)
routed_lengths = lengths(routed)
rows = []
for low, high in ((0, 20), (20, 50), (50, 100), (100, 200), (200, 500), (500, float("inf"))):
    names = [name for name, length in routed_lengths.items()
             if low <= length < high and name in estimate_caps and routed_caps.get(name, 0) > 0]
    if not names:
        continue
    ratios = sorted(estimate_caps[name] / routed_caps[name] for name in names)
    decile = lambda fraction: ratios[int(fraction * (len(ratios) - 1))]
    label = f"{low} to {high} um" if high != float("inf") else f"{low} um and more"
    rows.append([label, len(names), f"{statistics.mean(estimate_caps[name] for name in names):.1f}",
                 f"{statistics.mean(routed_caps[name] for name in names):.1f}",
                 f"{decile(0.5):.2f}", f"{decile(0.1):.2f}", f"{decile(0.9):.2f}"])
print(table(["routed length", "nets", "estimate fF", "routed fF", "ratio median", "10%", "90%"], rows))
