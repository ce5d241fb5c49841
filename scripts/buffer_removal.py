#!/usr/bin/env python3
# Helper of buffer_removal.tcl, and its tables:
#   buffer_removal.py rounds BUFFERS PREFIX          placement buffers in sets that share no net
#   buffer_removal.py groups SPEF LIST OUT           nets that each removal joins
#   buffer_removal.py join SPEF GROUPS SURVIVORS LIST OUT
#   buffer_removal.py table BUFFERS ROUND...         reStructuredText tables
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"buffer-removal: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


def words(line):
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def names_in(path):
    return set(read(path).split())


def buffers(path):
    # instance, input net, output net, then the output net's line
    found = {}
    for line in read(path).splitlines():
        field = words(line)
        if len(field) != 9:
            fail(f"{path}: unparsed '{line}'")
        found[field[0]] = dict(input=field[1], output=field[2], cell=field[3], loads=int(field[4]),
                               slew=float(field[6]), pins=float(field[7]), wire=float(field[8]))
    return found


# SPEF as header lines, name map and one block of lines per net
def spef(path):
    lines = read(path).split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("*D_NET")), None)
    if start is None:
        fail(f"{path} holds no nets")
    header, names = lines[:start], {}
    mapping = False
    for line in header:
        if line.startswith("*NAME_MAP"):
            mapping = True
        elif mapping and line[:1] == "*" and line[1:2].isdigit():
            key, _, value = line.partition(" ")
            names[key] = value.strip()
    blocks, current = [], None
    for line in lines[start:]:
        if line.startswith("*D_NET"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    return header, names, blocks


def plain(name):
    return name.replace("\\", "")


def connections(block):
    found, inside = [], False
    for line in block[1:]:
        if line.startswith("*CONN"):
            inside = True
        elif line.startswith(("*CAP", "*RES", "*END")):
            inside = False
        elif inside and line.startswith(("*I", "*P")):
            kind, node, direction = line.split()[:3]
            found.append((kind, node, direction))
    return found


def instance(node):
    return node.rsplit(":", 1)[0]


def rounds(buffers_file, prefix):
    placed = {name: entry for name, entry in buffers(buffers_file).items() if name.startswith("place")}
    left = set(placed)
    index = 0
    while left:
        taken, chosen = set(), []
        for name in sorted(left):
            nets = {placed[name]["input"], placed[name]["output"]}
            if taken.isdisjoint(nets):
                chosen.append(name)
                taken |= nets
        Path(f"{prefix}_{index}.txt").write_text("\n".join(chosen) + "\n")
        print(f"{prefix}_{index}.txt {len(chosen)}")
        left -= set(chosen)
        index += 1


def groups(spef_file, list_file, out):
    _, names, blocks = spef(spef_file)
    removed = names_in(list_file)
    ids = {key for key, value in names.items() if plain(value) in removed}
    into, out_of, driver, parent = {}, {}, {}, {}
    for block in blocks:
        net = block[0].split()[1]
        for kind, node, direction in connections(block):
            if kind == "*I" and instance(node) in ids:
                (into if direction == "I" else out_of)[instance(node)] = net
            elif (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
                driver[net] = node
    if len(into) != len(ids) or len(out_of) != len(ids):
        fail(f"{spef_file} lacks nets of {len(ids) - min(len(into), len(out_of))} listed buffers")

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net
    for inst in ids:
        parent[root(out_of[inst])] = root(into[inst])
    members = defaultdict(set)
    for inst in ids:
        members[root(into[inst])] |= {into[inst], out_of[inst]}
    with open(out, "w") as file:
        for top, nets in members.items():
            node = driver.get(top)
            if node is None:
                fail(f"net {names.get(top, top)} has no driver")
            pin = (plain(names.get(instance(node), instance(node))) + "/" + node.rsplit(":", 1)[1]
                   if ":" in node else plain(names.get(node, node)))
            file.write(" ".join([top, pin] + sorted(nets)) + "\n")


def join(spef_file, groups_file, survivors_file, list_file, out):
    header, names, blocks = spef(spef_file)
    removed = names_in(list_file)
    ids = {key for key, value in names.items() if plain(value) in removed}
    by_name = {plain(value): key for key, value in names.items()}
    members, group_of = {}, {}
    for line in read(groups_file).splitlines():
        top, _, *nets = line.split()
        members[top] = nets
        for net in nets:
            group_of[net] = top
    survivor = {}
    for line in read(survivors_file).splitlines():
        top, name = line.split()
        survivor[top] = by_name.get(name, name)
    by_net = {block[0].split()[1]: block for block in blocks}

    # Coupling capacitors go to ground on this net's own node, as the timer takes them.
    def sections(block, rename):
        net = block[0].split()[1]
        own = {node for _, node, _ in connections(block)}
        pins, caps, resistors = [], [], []
        part = None
        for line in block[1:]:
            if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                part = line[1:4]
                continue
            field = line.split()
            if not field:
                continue
            if part == "CON":
                pins.append(line)
            elif part == "CAP" and len(field) == 3:
                caps.append((rename(field[1]), field[2]))
            elif part == "CAP":
                mine = [node for node in field[1:3] if instance(node) == net or node in own]
                if mine:
                    caps.append((rename(mine[0]), field[3]))
            elif part == "RES":
                resistors.append((rename(field[1]), rename(field[2]), field[3]))
        return pins, caps, resistors

    def write(file, name, total, pins, caps, resistors):
        file.write(f"*D_NET {name} {total:g}\n*CONN\n" + "".join(line + "\n" for line in pins) + "*CAP\n")
        file.write("".join(f"{i + 1} {node} {value}\n" for i, (node, value) in enumerate(caps)))
        file.write("*RES\n" + "".join(f"{i + 1} {a} {b} {value}\n" for i, (a, b, value) in enumerate(resistors)))
        file.write("*END\n\n")

    with open(out, "w") as file:
        file.write("\n".join(header) + "\n")
        done = set()
        for block in blocks:
            net = block[0].split()[1]
            if net not in group_of:
                write(file, net, float(block[0].split()[2]), *sections(block, lambda node: node))
                continue
            top = group_of[net]
            if top in done:
                continue
            done.add(top)
            name = survivor.get(top, top)
            total, pins, caps, resistors = 0.0, [], [], []
            for number, member in enumerate(members[top]):
                # Internal nodes are numbered apart for each joined net, and both pins of a removed
                # buffer become one internal node.
                def rename(node, member=member, number=number):
                    if ":" in node and instance(node) == member:
                        return f"{name}:{(number + 1) * 100000 + int(node.rsplit(':', 1)[1])}"
                    if ":" in node and instance(node) in ids:
                        return f"{name}:{2000000000 + int(instance(node)[1:])}"
                    return node
                block = by_net[member]
                total += float(block[0].split()[2])
                p, c, r = sections(block, rename)
                pins += [line for line in p if not (line.startswith("*I") and instance(line.split()[1]) in ids)]
                caps += c
                resistors += r
            write(file, name, total, pins, caps, resistors)


def max_capacitance():
    # first max_capacitance of each cell in the slow-corner libraries of the flow
    libraries = os.environ.get("SLOW_LIBS", "").split()
    if not libraries:
        fail("SLOW_LIBS is not set, so the tables must be made in the flow's environment")
    limits = {}
    for library in libraries:
        for cell in re.split(r"\n\s*cell\s*\(", read(library))[1:]:
            found = re.search(r"max_capacitance\s*:\s*([\d.]+)", cell)
            if found:
                limits[cell.split(")")[0].strip('" ')] = float(found.group(1))
    return limits


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def tables(buffers_file, round_prefixes):
    entries = buffers(buffers_file)
    limits = max_capacitance()

    # Routed state, by kind of buffer
    kinds = defaultdict(list)
    for name, entry in entries.items():
        kinds[re.match(r"[a-z_]*[a-z]", name).group(0)].append(entry)
    rows = []
    for kind, group in kinds.items():
        loads = [entry["loads"] for entry in group]
        slews = [entry["slew"] for entry in group]
        caps = [(entry["pins"] + entry["wire"]) * 1e3 for entry in group]
        share = max((entry["pins"] + entry["wire"]) / limits[entry["cell"]] for entry in group)
        rows.append([kind, len(group), f"{statistics.median(loads):.0f} / {max(loads)}",
                     sum(value > 8 for value in loads),
                     f"{statistics.median(slews):.3f} / {percentile(slews, 0.9):.3f} / {max(slews):.3f}",
                     sum(value > 0.75 for value in slews), sum(value > 1.2 for value in slews),
                     f"{statistics.median(caps):.0f} / {percentile(caps, 0.9):.0f} / {max(caps):.0f}",
                     f"{share:.2f}"])
    print(table(["buffers", "count", "loads median / max", "over 8", "load slew ns median / 90% / max",
                 "over 0.75 ns", "over 1.2 ns", "capacitance fF median / 90% / max", "of max cap"], rows))

    # Each placement buffer taken out alone
    by_net = defaultdict(list)
    for name, entry in entries.items():
        by_net[entry["input"]].append(name)
        by_net[entry["output"]].append(name)
    results, rows = [], []
    for prefix in round_prefixes:
        listed = names_in(f"{prefix}.txt")
        for line in read(f"{prefix}.removed").splitlines():
            net, cell, loads, _, slew, pins, wire = words(line)
            owners = [name for name in by_net.get(net, []) if name in listed]
            if len(owners) != 1:
                fail(f"{prefix}.removed: net {net} matches {len(owners)} removed buffers")
            cap = float(pins) + float(wire)
            results.append(dict(loads=int(loads), slew=float(slew),
                                over_cap=cell != "port" and cap > limits.get(cell, float("inf"))))
        rows.append([Path(prefix).name, len(listed), *read(f"{prefix}.summary").split()[1:4:2]])
    print(table(["set", "buffers", "setup WNS ns", "setup TNS ns"], rows))
    count = lambda test: sum(1 for result in results if test(result))
    base = lambda result: result["loads"] > 8 or result["slew"] > 1.2 or result["over_cap"]
    tight = lambda result: result["loads"] > 8 or result["slew"] > 0.75 or result["over_cap"]
    loads = [result["loads"] for result in results]
    print(table(["placement buffers taken out one at a time", "count"], [
        ["measured", len(results)],
        ["joined net over 8 loads", count(lambda result: result["loads"] > 8)],
        ["worst load slew over 1.2 ns", count(lambda result: result["slew"] > 1.2)],
        ["worst load slew over 0.75 ns", count(lambda result: result["slew"] > 0.75)],
        ["over the driver's max capacitance", count(lambda result: result["over_cap"])],
        ["over any base limit (8 loads, 1.2 ns, capacitance)", count(base)],
        ["over a limit with 0.75 ns for data", count(tight)],
        ["within every limit with 0.75 ns", len(results) - count(tight)],
        ["joined loads 10% / median / 90% / max",
         f"{percentile(loads, 0.1)} / {percentile(loads, 0.5)} / {percentile(loads, 0.9)} / {max(loads)}"]]))


commands = {"rounds": (rounds, 2), "groups": (groups, 3), "join": (join, 5)}
if len(sys.argv) > 1 and sys.argv[1] in commands and len(sys.argv) == commands[sys.argv[1]][1] + 2:
    commands[sys.argv[1]][0](*sys.argv[2:])
elif len(sys.argv) > 3 and sys.argv[1] == "table":
    tables(sys.argv[2], sys.argv[3:])
else:
    fail("usage: see the head of buffer_removal.py")
