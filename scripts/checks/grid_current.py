#!/usr/bin/env python3
"""Supply grid current density against the technology LEF's DC limits.

Usage: grid_current.py IR_FOLDER ODB [TECH_LEF]

IR_FOLDER holds sign-off's NET.current.csv files, one row per resistor of the
grid model: the layer and position of both nodes in um, then the current in A.
A row between two nodes on one metal layer is a wire segment, and its density
is the current over the width of the supply shape that carries it. Rows
inside a standard cell's own supply pin belong to the cell and are only
counted. A row
between two layers is part of a via, and PSM cuts a via array into several
such rows, so the rows of one via are added up and shared among its cuts.
"""

import collections
import csv
import glob
import os
import re
import subprocess
import sys
import tempfile

NAME = "grid-current"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.0015
VIA_MARGIN = 3.0
BIN = 20.0

DUMP = r"""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GRID_DUMP) w]
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "metal $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      set cuts [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set x0 [um [expr {$x + [$shape xMin]}]]
        set y0 [um [expr {$y + [$shape yMin]}]]
        set x1 [um [expr {$x + [$shape xMax]}]]
        set y1 [um [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        } else {
          puts $out "metal $name [$layer getName] $x0 $y0 $x1 $y1"
        }
      }
      dict for {layer count} $cuts {
        puts $out "via $name $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $count"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "metal" : "pin"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach entry [$iterm getGeometries] {
      lassign $entry layer rect
      puts $out "$kind [[$iterm getNet] getName] [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
    }
  }
}
close $out
"""


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_limits(path):
    """Layer order and DC limits: mA per um of width on metal, mA per cut on vias."""
    layers, limits, kinds = [], {}, {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                layers.append(name)
                name = None
            elif name is not None and words[0] == "TYPE":
                kinds[name] = words[1].rstrip(";")
            elif name is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2]):
                    fail(f"{path}: DCCURRENTDENSITY of {name} is not a single average value: {line.strip()}")
                limits[name] = float(words[2])
    conductors = [layer for layer in layers if kinds.get(layer) in ("ROUTING", "CUT")]
    if not limits:
        fail(f"{path} has no DCCURRENTDENSITY")
    return conductors, kinds, limits


class Shapes:
    """Rectangles by layer, binned for lookup by point."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, box, data):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[(layer, i, j)].append((box, data))

    def holding(self, layer, *points, margin=TOLERANCE):
        # A shape within the margin can sit in the next bin when the point is near a bin edge.
        x, y = points[0]
        found = []
        seen = set()
        for i in range(int((x - margin) // BIN), int((x + margin) // BIN) + 1):
            for j in range(int((y - margin) // BIN), int((y + margin) // BIN) + 1):
                for box, data in self.bins.get((layer, i, j), []):
                    if (box, data) in seen:
                        continue
                    seen.add((box, data))
                    if all(box[0] - margin <= px <= box[2] + margin and box[1] - margin <= py <= box[3] + margin
                           for px, py in points):
                        found.append((box, data))
        return found


    def width_along(self, layer, a, b):
        """Width of the supply metal under a straight segment, or None where it leaves the metal."""
        vertical = a[0] == b[0] and a[1] != b[1]
        whole = self.holding(layer, a, b)
        if whole:
            return max((box[2] - box[0]) if vertical else (box[3] - box[1]) for box, _ in whole)
        if a[0] != b[0] and a[1] != b[1]:
            return None
        # A segment across abutting rectangles (a macro pin drawn in pieces) takes the narrowest.
        axis = 1 if vertical else 0
        low, high = sorted((a[axis], b[axis]))
        pieces = []
        for i in range(int(min(a[0], b[0]) // BIN), int(max(a[0], b[0]) // BIN) + 1):
            for j in range(int(min(a[1], b[1]) // BIN), int(max(a[1], b[1]) // BIN) + 1):
                for box, _ in self.bins.get((layer, i, j), []):
                    across = box[1 - axis] - TOLERANCE <= a[1 - axis] <= box[3 - axis] + TOLERANCE
                    if across and box[axis] < high and box[axis + 2] > low:
                        pieces.append(box)
        reach = low
        for box in sorted(set(pieces), key=lambda box: box[axis]):
            if box[axis] > reach + TOLERANCE:
                break
            reach = max(reach, box[axis + 2])
        if not pieces or reach < high - TOLERANCE:
            return None
        return min((box[2] - box[0]) if vertical else (box[3] - box[1]) for box in set(pieces))


def distance(box, point):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def dump_geometry(odb, folder):
    script = os.path.join(folder, "dump.tcl")
    out = os.path.join(folder, "grid.txt")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{odb}}}\n" + DUMP)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                         env=dict(os.environ, GRID_DUMP=out), capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(out):
        fail(f"openroad could not read the grid of {odb}: {(run.stdout + run.stderr).strip()[-400:]}")
    metal, pins, vias = (collections.defaultdict(Shapes) for _ in range(3))
    with open(out) as stream:
        for line in stream:
            words = line.split()
            box = tuple(float(value) for value in words[3:7])
            if words[0] == "metal":
                metal[words[1]].add(words[2], box, None)
            elif words[0] == "pin":
                pins[words[1]].add(words[2], box, None)
            else:
                vias[words[1]].add(words[2], box, (words[2], box, int(words[7])))
    return metal, pins, vias


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: grid_current.py IR_FOLDER ODB [TECH_LEF]")
    folder, odb = sys.argv[1], sys.argv[2]
    lef = sys.argv[3] if len(sys.argv) == 4 else None
    if lef is None:
        found = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/*tech*.lef"))
        if len(found) != 1:
            fail(f"expected one technology LEF in the platform, found {len(found)}")
        lef = found[0]
    for path in (folder, odb, lef):
        if not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    files = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
    if not files:
        fail(f"{folder} has no NET.current.csv")
    # A grid that stays the same would still match current files of an older layout.
    for path in files:
        if os.path.getmtime(path) < os.path.getmtime(odb):
            fail(f"{path} is older than {odb}, so it belongs to an earlier layout")

    conductors, kinds, limits = read_limits(lef)
    with tempfile.TemporaryDirectory() as scratch:
        metal, pins, vias = dump_geometry(os.path.abspath(odb), scratch)

    failed = False
    over = []
    for path in files:
        net = os.path.basename(path)[: -len(".current.csv")]
        if net not in metal:
            fail(f"{path}: the database has no supply shapes on net {net}")
        worst_metal = {}
        through_via = collections.defaultdict(float)
        rows = unmatched = in_pins = 0
        with open(path) as stream:
            table = csv.reader(stream)
            if [cell.strip() for cell in next(table, [])] != HEADER:
                fail(f"{path}: header is not {','.join(HEADER)}")
            for number, row in enumerate(table, 2):
                try:
                    layer_a, layer_b = row[0], row[3]
                    a = (float(row[1]), float(row[2]))
                    b = (float(row[4]), float(row[5]))
                    current = abs(float(row[6])) * 1e3
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read '{','.join(row)}'")
                if len(row) != 7 or layer_a not in kinds or layer_b not in kinds:
                    fail(f"{path}:{number}: unexpected row '{','.join(row)}'")
                rows += 1
                if current == 0.0:
                    continue

                if layer_a == layer_b:
                    width = metal[net].width_along(layer_a, a, b)
                    # A cell's supply pin can be several rectangles, and its rows run between them.
                    if width is None and all(pins[net].holding(layer_a, point) or metal[net].holding(layer_a, point) for point in (a, b)) \
                            and (pins[net].holding(layer_a, a) or pins[net].holding(layer_a, b)):
                        in_pins += 1
                        continue
                    if width is None:
                        unmatched += 1
                        if unmatched <= 3:
                            print(f"  no {net} shape on {layer_a} holds {a} to {b}")
                        continue
                    density = current / width
                    if density > worst_metal.get(layer_a, (-1,))[0]:
                        worst_metal[layer_a] = (density, current, width, a, b)
                    continue

                low, high = sorted((conductors.index(layer_a), conductors.index(layer_b)))
                for cut in conductors[low + 1: high]:
                    if kinds[cut] != "CUT":
                        continue
                    # PSM may tie a via to the nearest node of the layer below, off the via, and
                    # on macro pins it puts both nodes up to two microns beside it.
                    found = vias[net].holding(cut, a, b) or vias[net].holding(cut, a) or vias[net].holding(cut, b)
                    if not found:
                        near = vias[net].holding(cut, a, margin=VIA_MARGIN) + vias[net].holding(cut, b, margin=VIA_MARGIN)
                        found = sorted(near, key=lambda entry: min(distance(entry[0], a), distance(entry[0], b)))[:1]
                    if not found:
                        unmatched += 1
                        if unmatched <= 3:
                            print(f"  no {net} via on {cut} holds {a} or {b}")
                        continue
                    _, key = min(found, key=lambda entry: (entry[0][2] - entry[0][0]) * (entry[0][3] - entry[0][1]))
                    through_via[key] += current

        print(f"{NAME}: {net}, {rows} resistors, {in_pins} of them inside standard-cell pins and not judged")
        for layer in conductors:
            if layer in worst_metal:
                density, current, width, a, b = worst_metal[layer]
                limit = limits.get(layer)
                verdict = "no limit" if limit is None else ("over" if density > limit else "within")
                print(f"  {layer:10s} {density:8.4f} mA/um (limit {limit if limit is not None else '-'}), "
                      f"{current:.4f} mA in {width:.2f} um at ({a[0]:.2f}, {a[1]:.2f}) to ({b[0]:.2f}, {b[1]:.2f}), {verdict}")
                if limit is None or density > limit:
                    over.append(f"{net} {layer}")
        worst_cut = {}
        for (cut, box, cuts), current in through_via.items():
            per_cut = current / cuts
            if per_cut > worst_cut.get(cut, (-1,))[0]:
                worst_cut[cut] = (per_cut, current, cuts, box)
        for layer in conductors:
            if layer in worst_cut:
                per_cut, current, cuts, box = worst_cut[layer]
                limit = limits.get(layer)
                verdict = "no limit" if limit is None else ("over" if per_cut > limit else "within")
                print(f"  {layer:10s} {per_cut:8.4f} mA/cut (limit {limit if limit is not None else '-'}), "
                      f"{current:.4f} mA in {cuts} cuts at ({box[0]:.2f}, {box[1]:.2f}), {verdict}")
                if limit is None or per_cut > limit:
                    over.append(f"{net} {layer}")
        if unmatched:
            print(f"{NAME}: FAIL {net}: {unmatched} resistors carry current but lie on no supply shape")
            failed = True
    if over:
        print(f"{NAME}: FAIL over the limit or without one: {', '.join(over)}")
    if failed or over:
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
