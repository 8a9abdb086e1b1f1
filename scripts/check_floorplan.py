#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys

UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 3.0
# A slice outline that is kept from an earlier release stands while the core that 63% would give is
# less than one step of the top's origin grid shorter (design review P4)
HEIGHT_STEP = 2.16
SLICE_CHANNEL_MAX = 12.0
PIN_CHANNEL_MIN = 5.0
CHAINS = {"rfu_slice": 12, "rfu_top": 6}
TOP_LAYER = {"rfu_slice": "M6", "rfu_top": "M7"}
POWER_ONLY = ("M8", "M9")
ORIENTS = ("N", "FN")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin_layers = {}
    for path in paths:
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "LAYER" and pin:
                layer = words[1]
            elif name and words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                masters[name]["pins"].append((pin, layer, [float(word) for word in words[1:5]]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW" and len(words) > 9:
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            statement = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                take(design, section, statement)
                statement = []
    return design


def take(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (float(match.group(2)), float(match.group(3))) if match else None,
            "orient": match.group(4) if match else None,
        }
    elif section == "PINS":
        if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))\b", text):
            return
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
        }
    elif section == "BLOCKAGES":
        box = [float(number) for number in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
        layer = re.search(r"- LAYER (\S+)", text)
        design["blockages"].append((layer.group(1) if layer else "PLACEMENT", box))
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", text):
            design["special_layers"].add(layer)


def read_netlist(path, masters):
    """Instance count by master in a flat gate-level netlist."""
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] in masters:
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def core_area(design, masters, level):
    """Core area from the rows, less the northeast quarter of the top's L."""
    dbu = design["dbu"]
    boxes = []
    for words in design["rows"]:
        site = masters.get(words[2], {}).get("size", (0.0, 0.0))
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) if len(words) > 11 else 0.0
        width = max(count_x * step_x, site[0] * dbu) if count_x > 1 else site[0] * dbu
        boxes.append((x, y, x + width, y + site[1] * dbu * count_y))
    if not boxes:
        return None
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    area = (x1 - x0) * (y1 - y0) / (dbu * dbu)
    if level == "rfu_top":
        die = design["die"]
        notch_x, notch_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        area -= max(0.0, x1 - notch_x) * max(0.0, y1 - notch_y) / (dbu * dbu)
    return area


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("pass: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures += 1


def micron(value, design):
    return value / design["dbu"]


def box_of(component, masters, design):
    width, height = masters[component["master"]]["size"]
    x, y = (micron(value, design) for value in component["location"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_placement(design, masters, level, report):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    report.check(not unplaced, f"every component is placed ({len(unplaced)} not)")
    missing = {component["master"] for component in design["components"].values()} - set(masters)
    report.check(not missing, "every master has a LEF" + (f" (missing {sorted(missing)[:5]})" if missing else ""))
    if missing or unplaced:
        return None

    return die


def row_box(design, masters):
    """Bounding box of the rows in um, and the row height."""
    dbu = design["dbu"]
    boxes = []
    height = 0.0
    for words in design["rows"]:
        site = masters.get(words[2], {}).get("size", (0.0, 0.0))
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) if len(words) > 11 else 0.0
        width = max(count_x * step_x, site[0] * dbu) if count_x > 1 else site[0] * dbu
        boxes.append((x, y, x + width, y + site[1] * dbu * count_y))
        height = site[1]
    if not boxes:
        return None, 0.0
    return tuple(value / dbu for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                           max(b[2] for b in boxes), max(b[3] for b in boxes))), height


def check_kept_outline(design, masters, area, settings, report):
    # The core that the floorplan script would size at 63%, against the kept one
    box, row = row_box(design, masters)
    report.check(box is not None and row > 0, "rows found for the kept outline")
    if box is None or row <= 0:
        return
    try:
        aspect = float(settings["CORE_ASPECT_RATIO"])
        least = float(settings.get("CORE_MIN_HEIGHT", "0"))
    except (KeyError, ValueError):
        report.check(False, "CORE_ASPECT_RATIO and CORE_MIN_HEIGHT readable in the settings")
        return
    core = area / (UTILIZATION / 100.0)
    width = (core / aspect) ** 0.5
    if core / width < least:
        width = core / least
    height = -(-core / width // row) * row
    kept = box[3] - box[1]
    print(f"info: kept core height {kept:.3f} um; at {UTILIZATION}% the core would be {height:.3f} um high")
    report.check(kept - height < HEIGHT_STEP - 1e-6,
                 f"kept slice outline: at {UTILIZATION}% the core is less than a {HEIGHT_STEP} um step shorter "
                 f"({kept:.3f} against {height:.3f} um)")


def check_utilization(design, masters, netlist, level, report, settings=None):
    # Cells and macros as synthesized, over the core that the floorplan sized from them
    counts = read_netlist(netlist, masters)
    cells = 0.0
    blocks = 0.0
    for name, count in counts.items():
        master = masters[name]
        area = master["size"][0] * master["size"][1] * count
        if master["class"] == "BLOCK":
            blocks += area
        else:
            cells += area
    core = core_area(design, masters, level)
    report.check(cells > 0 and bool(core), f"synthesized cells ({sum(counts.values())}) and rows found")
    if not cells or not core:
        return
    utilization = 100.0 * (cells + blocks) / core
    print(f"info: cells {cells:.1f} um2, macros {blocks:.1f} um2, core {core:.1f} um2, utilization {utilization:.1f}%")
    if level == "rfu_slice" and settings and settings.get("DIE_AREA"):
        report.check(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                     f"slice utilization {utilization:.1f}% at most {UTILIZATION} + {UTILIZATION_TOLERANCE}% in a kept outline")
        check_kept_outline(design, masters, cells + blocks, settings, report)
    elif level == "rfu_slice":
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"slice utilization {utilization:.1f}% within {UTILIZATION} +/- {UTILIZATION_TOLERANCE}%")


def check_macros(design, masters, report):
    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" and master["pins"] and component["master"].startswith("fake"):
            macros[name] = component
    boxes = {name: box_of(component, masters, design) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "BLOCK"}
    for name, component in sorted(macros.items()):
        report.check(component["orient"] in ORIENTS, f"{name} orientation {component['orient']} is R0 or MY")
        width = masters[component["master"]]["size"][0]
        left_pins = all(rect[0] < 0.5 for _, _, rect in masters[component["master"]]["pins"])
        x0, y0, x1, y1 = boxes[name]
        facing_west = left_pins == (component["orient"] == "N")
        gap = None
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            distance = x0 - ox1 if facing_west else ox0 - x1
            if distance >= -0.001 and (gap is None or distance < gap):
                gap = distance
        gap_text = "open" if gap is None else f"{gap:.2f} um"
        report.check(gap is None or gap >= PIN_CHANNEL_MIN,
                     f"{name} pin edge ({'west' if facing_west else 'east'}) faces a channel of {gap_text}, at least {PIN_CHANNEL_MIN}")


def check_top_outline(design, masters, die, report):
    boxes = []
    for index in range(4):
        component = design["components"].get(f"u_slice{index}")
        report.check(component is not None, f"u_slice{index} is present")
        if component is None:
            return
        boxes.append(box_of(component, masters, design))
        report.check(component["orient"] == "N", f"u_slice{index} is R0")
    report.check(all(boxes[index][1] < boxes[index + 1][1] for index in range(3)), "u_slice0 to u_slice3 stack south to north")
    for index in range(3):
        channel = boxes[index + 1][1] - boxes[index][3]
        report.check(0 <= channel <= SLICE_CHANNEL_MAX, f"channel u_slice{index} to u_slice{index + 1} {channel:.2f} um, at most {SLICE_CHANNEL_MAX}")
    notch = (die[2] / 2, die[3] / 2, die[2], die[3])
    report.check(all(box[2] <= notch[0] for box in boxes), "the slices stand in the west arm")

    # Northeast quarter
    inside = [name for name, component in design["components"].items()
              if (lambda box: box[2] > notch[0] + 0.01 and box[3] > notch[1] + 0.01)(box_of(component, masters, design))]
    report.check(not inside, f"no component in the northeast quarter ({len(inside)} found)")
    dbu = design["dbu"]

    def covers(box):
        x0, y0, x1, y1 = (value / dbu for value in box)
        return x0 <= notch[0] + 0.6 and y0 <= notch[1] + 0.6 and x1 >= notch[2] and y1 >= notch[3]

    placement = [box for layer, box in design["blockages"] if layer == "PLACEMENT" and covers(box)]
    report.check(bool(placement), "a placement blockage covers the northeast quarter")
    routed = {layer for layer, box in design["blockages"] if layer != "PLACEMENT" and covers(box)}
    wanted = {f"M{index}" for index in range(1, 10)}
    report.check(wanted <= routed, f"routing obstructions cover the northeast quarter on M1 to M9 (missing {sorted(wanted - routed)})")


def check_pins(design, level, die, report):
    dbu = design["dbu"]
    if level == "rfu_top":
        rules = [(r"^req\d_", "west"), (r"^rsp\d_", "east"), (r"^axi_", "south")]
    else:
        rules = [(r"^req_", "west"), (r"^(rsp|miss|fill|wb|ctl)_", "east")]
    for pattern, side in rules:
        names = [name for name in design["pins"] if re.match(pattern, name)]
        wrong = []
        for name in names:
            location = design["pins"][name]["location"]
            if location is None:
                wrong.append(name)
                continue
            x, y = (value / dbu for value in location)
            on_side = {"west": x <= die[0] + 0.5, "east": x >= die[2] - 0.5, "south": y <= die[1] + 0.5}[side]
            if level == "rfu_top" and side == "east":
                on_side = on_side and y <= die[3] / 2
            if level == "rfu_top" and side == "south":
                on_side = on_side and x >= die[2] / 2
            if not on_side:
                wrong.append(name)
        report.check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge ({len(wrong)} not, e.g. {wrong[:3]})")


def check_layers(design, settings, level, report):
    top = TOP_LAYER[level]
    report.check(settings.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is {top}")
    report.check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is M1 or M2")
    limit = int(top[1:])
    high = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and int(pin["layer"][1:]) > limit})
    report.check(not high, f"no signal pin above {top} ({high})")
    power_high = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > 9)
    report.check(not power_high, "supply wires stay within M1 to M9")
    if level == "rfu_slice":
        above = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > limit)
        report.check(not above, f"slice supply wires stay within M1 to {top} ({above})")


def check_scan(design, settings, level, synchronizers, report):
    counts = settings.get("SCAN_CHAINS", "").split()
    planned = sum(int(count) for count in counts[1::2])
    report.check(planned == CHAINS[level], f"SCAN_CHAINS plans {planned} chains, {CHAINS[level]} wanted")
    first = int(settings.get("SCAN_FIRST_CHAIN", "0"))
    report.check(first == (48 if level == "rfu_top" else 0), f"SCAN_FIRST_CHAIN is {first}")

    # Stitched chains, followed from each scan input through SI and QN or Q
    # Repair may put buffers, inverters or delay cells anywhere on a chain, also where a flop's output
    # feeds logic as well, so each step searches all loads behind such cells for the next SI or scan_out.
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net

    def master_of(instance):
        return design["components"].get(instance, {}).get("master", "")

    def next_stops(net):
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current not in pins_of_net:
                continue
            seen.add(current)
            for instance, pin in pins_of_net[current]:
                if instance == "PIN" and pin.startswith("scan_out["):
                    stops.append(("out", pin))
                elif pin == "SI" and master_of(instance).startswith("SDF"):
                    stops.append(("flop", instance))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master_of(instance)):
                    follow = net_of_pin.get((instance, "Y"))
                    if follow:
                        queue.append(follow)
        return stops

    stitched = 0
    on_chains = set()
    broken = []
    for name in sorted(design["pins"]):
        if not name.startswith("scan_in["):
            continue
        net = net_of_pin.get(("PIN", name))
        length = 0
        while net:
            stops = next_stops(net)
            if len(stops) != 1:
                if stops or length:
                    broken.append(f"{name} after {length} flops ({len(stops)} next stops)")
                break
            kind, target = stops[0]
            if kind == "out":
                if length:
                    stitched += 1
                break
            if target in on_chains:
                broken.append(f"{name} loops at {target}")
                break
            on_chains.add(target)
            length += 1
            net = net_of_pin.get((target, "QN")) or net_of_pin.get((target, "Q"))
    report.check(not broken, f"every chain runs from scan_in to scan_out ({broken[:3]})")
    report.check(stitched == CHAINS[level], f"{stitched} stitched chains of the level's own, {CHAINS[level]} wanted")
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    missing = sorted(flops - on_chains)
    report.check(not missing, f"every scan flop is on a chain ({len(missing)} not, e.g. {missing[:3]})")

    # Synchronizer flops stay plain and off the chains
    # Each listed instance must own cells here, or the list is not this level's.
    owned = {path: [] for path in synchronizers}
    for name in design["components"]:
        for path in synchronizers:
            if name.startswith(path + "."):
                owned[path].append(name)
    empty = sorted(path for path, names in owned.items() if not names)
    report.check(synchronizers and not empty,
                 f"synchronizer list applies: {len(synchronizers)} instances, {len(empty)} without cells ({empty[:3]})")
    scanned = sorted(name for names in owned.values() for name in names
                     if name in flops or name in on_chains)
    report.check(not scanned, f"synchronizer flops are plain and on no chain ({len(scanned)} not, e.g. {scanned[:3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--settings", required=True, help="flow/LEVEL/config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns")
    parser.add_argument("--synchronizers", required=True, help="instance paths of the level's synchronizers")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if not lefs:
        print("FAIL: no LEF given")
        return 1
    report = Report()
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    if "die" not in design or "dbu" not in design:
        print("FAIL: no DIEAREA or UNITS in the DEF")
        return 1

    die = check_placement(design, masters, args.level, report)
    check_utilization(design, masters, args.netlist, args.level, report, settings)
    if die is not None:
        check_macros(design, masters, report)
        if args.level == "rfu_top":
            check_top_outline(design, masters, die, report)
        check_pins(design, args.level, die, report)
    check_layers(design, settings, args.level, report)
    with open(args.synchronizers) as handle:
        synchronizers = [line.strip() for line in handle if line.strip()]
    check_scan(design, settings, args.level, synchronizers, report)

    print(f"check_floorplan: {args.level} {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
