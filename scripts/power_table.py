#!/usr/bin/env python3
# Power by cell class of a sign-off run: power_table.py SIGNOFF_FOLDER (tests/cases/power_table_truncated fails)
import re
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit("usage: power_table.py SIGNOFF_FOLDER")
folder = Path(sys.argv[1])


def fail(message):
    sys.exit(f"power_table: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# Per-instance power
header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
lines = read(folder / "power" / "instances.tsv").split("\n")
if lines[0] != header:
    fail(f"instances.tsv does not start with its header: {lines[0]!r}")
if lines[-1] == "":
    lines.pop()
instances = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        name, cell = fields[:2]
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        fail(f"instances.tsv line {number} unparsed: {line!r}")
    if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
        fail(f"instances.tsv line {number}: the parts do not add up to the total")
    instances.append((name, cell, internal, switching, total))
if not instances:
    fail("instances.tsv holds no instance")

# Activity of each pin and port: toggle rate per second and static probability
clocks = ["clk", "ring_clk"]
activity = {}
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for number, line in enumerate(read(folder / "activity" / "activity.tcl").split("\n"), 1):
    # The lines that apply the table follow it.
    if line.startswith("foreach {objects setter}"):
        break
    match = pattern.match(line)
    if not match:
        fail(f"activity.tcl line {number} unparsed: {line!r}")
    key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
    try:
        activity[key] = (float(match.group(2)), float(match.group(3)))
    except ValueError:
        fail(f"activity.tcl line {number} unparsed: {line!r}")
for clock in clocks:
    if clock not in activity:
        fail(f"activity.tcl has no entry for the clock port {clock}")


def pin(instance, name):
    key = f"{instance}.{name}"
    if key not in activity:
        fail(f"activity.tcl has no entry for {key}")
    return activity[key]


# A flop runs every cycle when its clock pin toggles like a clock port, at the same rate and with a
# static probability of one half. A gated clock at some duty toggles at that share of the rate and
# rests low, so a gate open 18% of the time is not mistaken for the 25 MHz ring clock.
def free_clock(rate, probability):
    for clock in clocks:
        clock_rate, clock_probability = activity[clock]
        if abs(rate - clock_rate) <= 0.005 * clock_rate and abs(probability - clock_probability) <= 0.01:
            return clock
    return None


# Classes by cell and instance name
clock_kinds = [
    ("clock trunk, bands, branches and taps", re.compile(r"clock_(trunk|band|branch|tap)_")),
    ("clock tree builder leaves", re.compile(r"clkbuf_leaf_")),
    ("clock tree builder levels", re.compile(r"clkbuf_")),
    ("clock tree builder delay buffers", re.compile(r"delaybuf_")),
    ("clock gate leaf buffers", re.compile(r"clock_leaf_")),
    ("SRAM clock buffers", re.compile(r"clock_sram_")),
    ("useful-skew clock buffers", re.compile(r"useful_skew_")),
]
flop_cell = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
logic_cell = re.compile(
    r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2|mux[24])_\d+$")
classes = [kind for kind, _ in clock_kinds] + [
    "flip-flops, clocked every cycle", "flip-flops, gated", "clock gates and their copies", "SRAM macros",
    "data buffers", "delay cells", "inverters", "combinational logic", "ties", "diodes", "fill"]


def assign(name, cell):
    for kind, prefix in clock_kinds:
        if prefix.match(name):
            if not re.match(r"sg13g2_buf_\d+$", cell):
                fail(f"{name} has a clock buffer's name but is a {cell}")
            return kind
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    if flop_cell.match(cell):
        rate, probability = pin(name, "CLK")
        return "flip-flops, clocked every cycle" if free_clock(rate, probability) else "flip-flops, gated"
    if re.match(r"sg13g2_slgcp_\d+$", cell):
        return "clock gates and their copies"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "data buffers"
    if re.match(r"sg13g2_dlygate\w+$", cell):
        return "delay cells"
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "inverters"
    if logic_cell.match(cell):
        return "combinational logic"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if cell == "sg13g2_antennanp":
        return "diodes"
    if re.match(r"sg13g2_fill_\d+$", cell):
        return "fill"
    fail(f"no class for {name} ({cell})")


sums = {kind: [0, 0.0, 0.0, 0.0] for kind in classes}
flops = []
gates = []
toggles = {"flip-flops, Q": [], "combinational logic and inverters, output": []}
for name, cell, internal, switching, total in instances:
    kind = assign(name, cell)
    entry = sums[kind]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += total
    if kind == "flip-flops, clocked every cycle":
        flops.append((name, total))
    elif kind == "clock gates and their copies":
        gates.append(name)
    if kind.startswith("flip-flops"):
        toggles["flip-flops, Q"].append(pin(name, "Q")[0])
    elif kind in ("combinational logic", "inverters"):
        output = "X" if f"{name}.X" in activity else "Y"
        toggles["combinational logic and inverters, output"].append(pin(name, output)[0])


def milliwatts(watts):
    return f"{watts * 1e3:.2f}".replace("-0.00", "0.00")


def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(head, widths)).rstrip(), rule]
    text += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text + [rule, ""])


# Power by class
whole = sum(entry[3] for entry in sums.values())
rows = []
for kind in classes:
    count, internal, switching, total = sums[kind]
    rows.append([kind, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(total),
                 f"{100 * total / whole:.1f}%"])
rows.append(["total", f"{len(instances):,}", milliwatts(sum(entry[1] for entry in sums.values())),
             milliwatts(sum(entry[2] for entry in sums.values())), milliwatts(whole), "100.0%"])
print(table(["class", "instances", "internal mW", "switching mW", "total mW", "share"], rows))

# The sum against sign-off's own figure
report = folder / "report.json"
match = re.search(r'"power_mw":\s*\{\s*"value":\s*([-0-9.eE+]+)', read(report))
if not match:
    fail(f"{report} has no power_mw figure")
stated = float(match.group(1))
print(f"Sum of the instances {whole * 1e3:.3f} mW, sign-off's power_mw {stated:.3f} mW.\n")
if abs(whole * 1e3 - stated) > 0.001 * stated:
    fail("the instances do not add up to sign-off's figure")

# Data activity, toggles per cycle of clk
core_cycles = activity["clk"][0] / 2
rows = []
for label, rates in toggles.items():
    if rates:
        ordered = sorted(rates)
        rows.append([label, f"{len(rates):,}", f"{sum(rates) / len(rates) / core_cycles:.4f}",
                     f"{ordered[len(ordered) // 2] / core_cycles:.4f}",
                     f"{sum(rate == 0 for rate in rates) / len(rates):.1%}"])
print(table(["pins", "count", "mean toggles per cycle", "median", "never toggle"], rows))

# Enable duty of the clock gates, a gate and its copies counted once
duty = {}
copies = {}
for name in gates:
    rtl_gate = re.sub(r"_copy_\d+$", "", name)
    probability = pin(name, "GATE")[1]
    if rtl_gate in duty and abs(duty[rtl_gate] - probability) > 1e-9:
        fail(f"{name} differs in enable from its gate {rtl_gate}")
    duty[rtl_gate] = probability
    copies[rtl_gate] = copies.get(rtl_gate, 0) + 1
if duty:
    ordered = sorted(duty.values())
    rows = []
    for label, share in [("minimum", 0), ("10%", 0.1), ("25%", 0.25), ("median", 0.5), ("75%", 0.75),
                         ("90%", 0.9), ("maximum", 1)]:
        rows.append([label, f"{100 * ordered[round(share * (len(ordered) - 1))]:.3f}%"])
    print(table(["quantile over the gates", "enabled"], rows))
    rows = []
    for label, low, high in [("under 1%", 0, 0.01), ("1 to 10%", 0.01, 0.1), ("over 10%", 0.1, 2)]:
        chosen = [gate for gate, probability in duty.items() if low <= probability < high]
        rows.append([label, len(chosen), sum(copies[gate] for gate in chosen)])
    rows.append(["all", len(duty), len(gates)])
    print(table(["enabled in", "gates", "with copies"], rows))

# Ungated flops by register, generate indices and bits folded
groups = {}
for name, total in flops:
    register = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
    rate, probability = pin(name, "CLK")
    cycles_per_second = activity[free_clock(rate, probability)][0] / 2
    entry = groups.setdefault(register, [0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += total
    entry[2] += pin(name, "Q")[0] / cycles_per_second
rows = []
for register, (count, total, toggle_sum) in sorted(groups.items(), key=lambda item: -item[1][1])[:20]:
    rows.append([register, count, f"{total * 1e3:.2f}", f"{toggle_sum / count:.4f}"])
print(table(["register, clocked every cycle", "flops", "mW", "Q toggles per cycle"], rows))
print(f"{len(flops):,} flops clocked every cycle in {len(groups)} registers, "
      f"{sum(entry[1] for entry in groups.values()) * 1e3:.2f} mW.")
