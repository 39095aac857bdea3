#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan plan.

Reads the floorplan DEF (after the power grid), the placed DEF, the synthesised
netlist and flow/config.mk, and prints one line per check. Exits 1 if any fails.
"""

import argparse
import collections
import gzip
import math
import os
import re
import sys
import tomllib

import bump_sites

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_32x46"]
LEFS = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
    [f"lef/{macro}.lef" for macro in MACROS]

UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.01
LEAST_GAP = 14.0
FLUSH = 0.1
SLVT_SHARE = 0.28
M7_SHARE = 1 / 3
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLIES = ("VDD", "VSS")
SCAN_ENABLE_FANOUT = 64

# instance, orientation (DEF: N is R0, FN is MY)
ORIENTATIONS = {
    "u_snapq0.u_macro": "FN", "u_snapq1.u_macro": "FN",
    "u_mat_bank0.u_macro": "FN", "u_mat_bank1.u_macro": "FN",
    "u_mat_bank2.u_macro": "N", "u_mat_bank3.u_macro": "N",
    "u_coef0.u_macro": "FN", "u_coef1.u_macro": "FN",
    "u_root0.u_macro": "N", "u_root1.u_macro": "N",
}

PIN_SIDES = [("snap_", "west"), ("res_", "east"), ("reg_", "north"), ("clk_", "north"),
             ("rst_", "north"), ("scan_", "south")]
MIDDLE_PINS = ("clk_", "rst_")
MIDDLE_REACH = 10.0

failures = []


def report(ok, text):
    print(f"{'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


# views

def read_lef_cells(paths):
    """Size and pin directions of every cell in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
    return cells


class Def:
    """The parts of a DEF file that the checks need."""

    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = [(int(x) / self.units, int(y) / self.units)
                     for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
        self.tracks = collections.defaultdict(list)
        for axis, start, count, step, layers in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
            for layer in layers.split():
                self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[self._unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[self._unescape(match.group(1))] = (match.group(2), None, None, None, "UNPLACED")
        self.pins = {}
        section = self._section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name and place:
                self.pins[self._unescape(name.group(1))] = (
                    int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                    layer.group(1) if layer else None)
        self.blockages = []
        section = self._section(text, "BLOCKAGES")
        for layer, x1, y1, x2, y2 in re.findall(
                r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            self.blockages.append((layer, int(x1), int(y1), int(x2), int(y2)))
        self.soft = []
        for x1, y1, x2, y2 in re.findall(
                r"-\s+PLACEMENT\s+\+\s+SOFT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            self.soft.append([int(value) / self.units for value in (x1, y1, x2, y2)])
        self.nets = {}
        section = self._section(text, "NETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2).split("+")[0]
            self.nets[self._unescape(match.group(1))] = [
                (self._unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _unescape(name):
        return name.replace("\\", "")


def box(component, cells):
    master, x, y, orient, _ = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# checks

def check_utilisation(floorplan, cells, netlist):
    core = core_box(floorplan, cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    with open(netlist) as handle:
        masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.M)
    cell_area = sum(math.prod(cells[master]["size"]) for master in masters if master in cells)
    share = cell_area / core_area
    report(abs(share - UTILISATION) <= UTILISATION_TOLERANCE,
           f"utilisation at the floorplan {100 * share:.1f}% (synthesised cells and macros {cell_area:.0f} um2, "
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, target {100 * UTILISATION:.0f}%)")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report(abs(ratio - 1.6) < 0.02, f"core aspect {ratio:.3f}:1, wider than tall (target 1.6:1)")


def core_box(layout, cells):
    site_height = 0.27
    xs = [x for x, _ in layout.rows]
    ys = [y for _, y in layout.rows]
    # the outline's rows are cut round macros, so the core is taken from the
    # die less the margin that the first row shows
    margin = min(min(xs) - layout.die[0], min(ys) - layout.die[1])
    return (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)


def read_settings(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_macros(layout, cells, halo):
    core = core_box(layout, cells)
    boxes = {}
    for name, orient in ORIENTATIONS.items():
        component = layout.components.get(name)
        if component is None or component[1] is None:
            report(False, f"macro {name} is missing or unplaced")
            continue
        report(component[3] == orient, f"macro {name} orientation {component[3]} (plan {orient})")
        boxes[name] = box(component, cells)

    for name, (x1, y1, x2, y2) in boxes.items():
        inside = x1 >= core[0] - FLUSH and y1 >= core[1] - FLUSH and x2 <= core[2] + FLUSH and y2 <= core[3] + FLUSH
        gaps = [x1 - core[0], y1 - core[1], core[2] - x2, core[3] - y2]
        legal = all(gap <= FLUSH or gap >= LEAST_GAP for gap in gaps)
        report(inside and legal, f"macro {name} edges to the core: " + ", ".join(f"{gap:.2f}" for gap in gaps)
               + f" um (flush or {LEAST_GAP:.0f} um)")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            overlap = x_gap < -FLUSH and y_gap < -FLUSH
            # a gap under twice the rows' halo holds no row, so it needs no tap
            facing_x = y_gap < 0 and 2 * halo <= x_gap < LEAST_GAP
            facing_y = x_gap < 0 and 2 * halo <= y_gap < LEAST_GAP
            if overlap or facing_x or facing_y:
                report(False, f"macros {first} and {second} overlap or stand {max(x_gap, y_gap):.2f} um apart")

    west = [boxes.get(f"u_mat_bank{bank}.u_macro") for bank in (0, 1)]
    east = [boxes.get(f"u_mat_bank{bank}.u_macro") for bank in (2, 3)]
    if all(west) and all(east):
        stacked = west[1][1] >= west[0][3] - FLUSH and east[1][1] >= east[0][3] - FLUSH
        report(stacked, "bank 1 above bank 0 and bank 3 above bank 2")
        channel = east[0][0] - west[0][2]
        report(50.0 <= channel <= 70.0, f"lane channel between the bank columns {channel:.1f} um wide (about 60)")
    return boxes


def check_pins(layout):
    die = layout.die
    middle = (die[0] + die[2]) / 2
    sides = collections.Counter()
    wrong = []
    for name, (x, y, layer) in sorted(layout.pins.items()):
        if name in SUPPLIES:
            continue
        side = None
        if abs(x - die[0]) < 1.0:
            side = "west"
        elif abs(x - die[2]) < 1.0:
            side = "east"
        elif abs(y - die[3]) < 1.0:
            side = "north"
        elif abs(y - die[1]) < 1.0:
            side = "south"
        wanted = next((want for prefix, want in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None:
            wrong.append(f"{name} has no planned side")
        elif side != wanted:
            wrong.append(f"{name} on the {side} side, not {wanted}")
        elif name.startswith(MIDDLE_PINS) and abs(x - middle) > MIDDLE_REACH:
            wrong.append(f"{name} {x - middle:+.1f} um from the middle of the north edge")
        sides[side] += 1
    report(not wrong and len(layout.pins) > 0,
           f"pin sides ({', '.join(f'{side} {count}' for side, count in sorted(sides.items(), key=str))})"
           + (": " + "; ".join(wrong[:5]) if wrong else ""))


def check_layers(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report(ok, f"signal routing layers {low} to {high} (allowed M1 to M7)")


def check_m7(layout):
    units = layout.units
    tracks = layout.tracks.get(("M7", "X"))
    if not tracks:
        report(False, "no M7 tracks in the DEF")
        return
    start, count, step = tracks[0]
    centres = [start + step * index for index in range(count)]
    stripes = sorted((x1, x2) for layer, x1, y1, x2, y2 in layout.blockages
                     if layer == "M7" and y1 <= layout.die[1] * units and y2 >= layout.die[3] * units)
    blocked = [centre for centre in centres if any(x1 <= centre <= x2 for x1, x2 in stripes)]
    share = len(blocked) / len(centres)
    report(abs(share - M7_SHARE) < 0.02,
           f"M7 reservation: {len(blocked)} of {len(centres)} tracks ({100 * share:.1f}%) under "
           f"{len(stripes)} full-height blockages")
    if len(stripes) > 2:
        pitches = {round((b[0] - a[0]) / step) for a, b in zip(stripes, stripes[1:])}
        widths = {round((x2 - x1) / step) for x1, x2 in stripes[:-1]}
        first_gap = (stripes[0][0] - layout.die[0] * units) / step
        last_gap = (layout.die[2] * units - stripes[-1][1]) / step
        spread = max(pitches) * 1.01 >= max(first_gap, last_gap)
        report(len(pitches) == 1 and len(widths) == 1 and spread,
               f"M7 blockages evenly spaced: every {sorted(pitches)} tracks, {sorted(widths)} tracks wide, "
               f"{first_gap:.0f} and {last_gap:.0f} tracks from the die's sides")


def check_chains(layout, cells):
    pin_of = {}
    loads = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = layout.components.get(inst, ("?",))[0]
            if cells.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                loads[net].append((inst, pin))

    def master(inst):
        return layout.components[inst][0]

    def kind(inst):
        name = master(inst)
        if re.match(r"(BUF|HB)", name):
            return "buffer"
        if name.startswith("INV"):
            return "inverter"
        return None

    def follow(net, inverted=False, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if kind(inst) and depth < 16:
                found += follow(pin_of.get((inst, "Y")), inverted ^ (kind(inst) == "inverter"), depth + 1)
            elif master(inst).startswith("SDF") and pin == "SI" and not inverted:
                found.append(inst)
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out") and not inverted:
                found.append(pin)
        return found

    def clock_root(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(32):
            ports = [pin for owner, pin in layout.nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in layout.nets.get(net, []) if owner != "PIN"
                       and cells.get(master(owner), {}).get("pins", {}).get(pin) == "OUTPUT"]
            if not drivers:
                return None
            inst = drivers[0]
            net = pin_of.get((inst, "CLK")) or pin_of.get((inst, "A"))
        return None

    flops = {name for name, component in layout.components.items() if component[0].startswith("SDF")}
    chained = set()
    lines = []
    ok = True
    for chain in range(8):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        end = None
        while net is not None and len(order) <= len(flops):
            reached = follow(net)
            if len(reached) != 1:
                break
            if reached[0].startswith("scan_out"):
                end = reached[0]
                break
            order.append(reached[0])
            net = pin_of.get((reached[0], "QN"))
        clocks = collections.Counter(clock_root(inst) for inst in order)
        wanted = "clk_reg" if chain == 7 else "clk_core"
        last = order[-1] if order else ""
        good = (end == f"scan_out[{chain}]" and set(clocks) == {wanted}
                and not re.search(r"\.stage1\$", last))
        ok &= good
        chained |= set(order)
        lines.append(f"chain {chain}: {len(order)} flops on {', '.join(f'{clock}' for clock in clocks)}, "
                     f"ends at {end}{'' if good else ' (wrong)'}")
    for line in lines:
        print(f"      {line}")
    report(ok and chained == flops, f"eight scan chains, clocks not mixed, {len(chained)} of {len(flops)} flops stitched")


def check_channel(layout, cells, boxes):
    west = [boxes.get(f"u_mat_bank{bank}.u_macro") for bank in (0, 1)]
    east = [boxes.get(f"u_mat_bank{bank}.u_macro") for bank in (2, 3)]
    if not (all(west) and all(east)):
        return
    x1, x2 = west[0][2], east[0][0]
    y1, y2 = min(west[0][1], east[0][1]), max(west[1][3], east[1][3])
    area = 0.0
    count = 0
    for name, component in layout.components.items():
        master_name, x, y, _, _ = component
        if x is None or master_name in MACROS or master_name.startswith("TAPCELL"):
            continue
        width, height = cells[master_name]["size"]
        if x1 <= x + width / 2 <= x2 and y1 <= y + height / 2 <= y2:
            area += width * height
            count += 1
    density = area / ((x2 - x1) * (y2 - y1))
    print(f"info  lane channel {x2 - x1:.1f} x {y2 - y1:.1f} um holds {count} cells, {area:.0f} um2, "
          f"density {100 * density:.1f}%")


def check_scan_enable(layout):
    """scan_en reaches every scan flop through a buffer tree."""
    pin_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
    frontier = [(pin_of.get(("PIN", "scan_en")), False)]
    widest = 0
    levels = 0
    reached = 0
    inverted = 0
    while frontier and levels < 32:
        following = []
        for net, odd in frontier:
            loads = [(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN" and pin != "Y"]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                master = layout.components[inst][0]
                if re.match(r"(BUF|HB|INV)", master):
                    following.append((pin_of.get((inst, "Y")), odd ^ master.startswith("INV")))
                elif pin == "SE":
                    reached += 1
                    inverted += odd
        frontier = following
        levels += 1
    flops = sum(1 for component in layout.components.values() if component[0].startswith("SDF"))
    report(widest <= SCAN_ENABLE_FANOUT and reached >= flops and not inverted,
           f"scan_en tree: {levels} levels, at most {widest} loads a net, {reached} SE pins, {inverted} inverted "
           f"(at most {SCAN_ENABLE_FANOUT} loads, every scan flop)")


def check_threshold(layout):
    counts = collections.Counter()
    for master, *_ in layout.components.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    report(share <= SLVT_SHARE, f"cells by Vt: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
           f"({100 * share:.1f}% SLVT, at most {100 * SLVT_SHARE:.0f}%)")


def check_bumps(floorplan_path, bumps_path):
    with open(floorplan_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    wanted, missing = bump_sites.sites(die, {net: bump_sites.straps(special, units, net) for net in ("VDD", "VSS")})
    with open(bumps_path, "rb") as handle:
        listed = tomllib.load(handle)["power"]["sources"]
    same = all(sorted((round(x, 3), round(y, 3)) for _, x, y in listed.get(net, []))
               == sorted((round(x, 3), round(y, 3)) for x, y in points) for net, points in wanted.items())
    report(same and not missing, f"bump sites in {bumps_path} match this floorplan's M9 straps "
           f"({len(wanted['VDD'])} VDD, {len(wanted['VSS'])} VSS; make bumps writes them)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--bumps", required=True, help="sign-off power sources (TOML)")
    args = parser.parse_args()

    cells = read_lef_cells([os.path.join(PLATFORM, path) for path in LEFS])
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    check_utilisation(floorplan, cells, args.netlist)
    settings = read_settings(args.config)
    if "MACRO_ROWS_HALO_X" not in settings or "MACRO_ROWS_HALO_Y" not in settings:
        print("FAIL  the flow settings give no MACRO_ROWS_HALO_X and _Y")
        return 1
    halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    boxes = check_macros(placed, cells, halo)
    check_pins(placed)
    check_layers(args.config)
    check_m7(placed)
    check_chains(placed, cells)
    check_scan_enable(placed)
    check_threshold(placed)
    check_channel(placed, cells, boxes)
    check_bumps(args.floorplan, args.bumps)

    if failures:
        print(f"{len(failures)} floorplan checks failed")
        return 1
    print("all floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
