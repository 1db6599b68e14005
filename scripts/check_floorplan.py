#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout held to the floorplan and scan plan
# ============================================================================
"""Usage: check_floorplan.py PLACED.def [flow/settings.tcl]

Prints every fault and exits 1 if there is any."""

import fnmatch
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TURNED = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SCAN_CELLS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PLAIN_FLOPS = ("sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")


# ---------------------------------------------------------------- settings
def tcl_list(text):
    """Splits one level of a Tcl list."""
    items, depth, word, quoted = [], 0, "", False
    for char in text:
        if char == "{" and not quoted:
            if depth:
                word += char
            depth += 1
        elif char == "}" and not quoted:
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = None
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word = (word or "") + char
    if word:
        items.append(word)
    return [item for item in items if item is not None]


def read_settings(path):
    script = f"source {{{path}}}\nforeach name [lsort [info vars]] {{ if {{[array exists $name]}} continue; puts \"$name\\t[set $name]\" }}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def number(settings, name):
    return float(settings[name])


# ---------------------------------------------------------------- views
def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"units": units, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    points = [tuple(float(value) / units for value in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    layout["die"] = points

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            layout["components"][name.replace("\\", "")] = (master, "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        name = found.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if layer and place:
            x0, y0, x1, y1 = (float(value) / units for value in layer.groups()[1:])
            px, py = (float(value) / units for value in place.groups()[:2])
            layout["pins"][name] = (layer.group(1), (px + x0, py + y0, px + x1, py + y1))
        else:
            layout["pins"][name] = (None, None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        head = entry.split("+")[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][found.group(1)] = members

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        kind = re.search(r"-\s+(LAYER\s+\S+|PLACEMENT)", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if kind and rect:
            layout["blockages"].append((kind.group(1).split()[-1], tuple(float(value) / units for value in rect.groups())))
    return layout


def footprint(x, y, size, orient):
    width, height = size
    if TURNED.get(orient, orient) in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"FAIL {text}")


def planned_orientations(settings, name):
    pair = re.search(r"g_pair\[(\d+)\]", name)
    if pair:
        pair_number = pair.group(1)
        for group, key in (("south_pairs", "orient_south"), ("north_pairs", "orient_north")):
            if pair_number in tcl_list(settings[group]):
                return settings[key]
        if pair_number == settings["west_pair"]:
            return settings["orient_west"]
        if pair_number == settings["east_pair"]:
            return settings["orient_east"]
        return None
    stack = re.search(r"(g_(?:cov|chan)\[\d\])", name)
    if stack:
        slot = tcl_list(settings["stack_order"]).index(stack.group(1))
        return settings["orient_stack_up"] if slot % 2 else settings["orient_stack_low"]
    if "u_vec_bank" in name:
        return settings["orient_south"]
    return None


def check_macros(layout, settings, sizes, report):
    width, height = number(settings, "die_width"), number(settings, "die_height")
    notch = (number(settings, "notch_x"), number(settings, "notch_y"), width, height)
    keepout = number(settings, "notch_keepout")
    guarded = (notch[0] - keepout, notch[1] - keepout, width, height)
    boxes = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master not in sizes or not master.startswith("RM_IHPSG13"):
            continue
        if status not in ("FIXED", "FIRM"):
            report.fault(f"macro {name} is {status}, not fixed")
            continue
        box = footprint(x, y, sizes[master], orient)
        boxes[name] = box
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            report.fault(f"macro {name} lies outside the die: {box}")
        if overlaps(box, guarded):
            report.fault(f"macro {name} reaches into the notch or its {keepout} um keep-out: {box}")
        planned = planned_orientations(settings, name)
        if planned is None:
            report.fault(f"macro {name} has no planned site")
        elif TURNED.get(orient, orient) != planned:
            report.fault(f"macro {name} is {TURNED.get(orient, orient)}, planned {planned}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report.fault(f"macros {first} and {second} overlap")
    print(f"macros: {len(boxes)} checked")
    return boxes


def check_notch(layout, settings, sizes, report):
    width, height = number(settings, "die_width"), number(settings, "die_height")
    notch = (number(settings, "notch_x"), number(settings, "notch_y"), width, height)
    row_height = number(settings, "row_height")
    for x, y, count_x, count_y, step in layout["rows"]:
        if overlaps((x, y, x + count_x * step, y + count_y * row_height), notch):
            report.fault(f"row at ({x}, {y}) enters the notch")
    for name, (master, status, x, y, orient) in layout["components"].items():
        if x is None:
            report.fault(f"cell {name} is not placed")
            continue
        if master in sizes and overlaps(footprint(x, y, sizes[master], orient), notch):
            report.fault(f"cell {name} lies in the notch")
    covered = {layer for layer, rect in layout["blockages"] if rect[0] <= notch[0] and rect[1] <= notch[1] and rect[2] >= width and rect[3] >= height}
    for layer in tcl_list(settings["notch_layers"]) + ["PLACEMENT"]:
        if layer not in covered:
            report.fault(f"the notch has no {layer} blockage")
    print(f"notch: {len(layout['rows'])} rows, {len(layout['components'])} cells, {len(covered)} blockages checked")


def check_pins(layout, settings, report):
    width = number(settings, "die_width")
    notch_x, notch_y = number(settings, "notch_x"), number(settings, "notch_y")
    tolerance = 1.0
    groups = tcl_list(settings["pin_groups"])
    taken = set()
    for edge, patterns, span in zip(groups[0::3], groups[1::3], groups[2::3]):
        low, high = (float(value) for value in tcl_list(span))
        names = [name for name in layout["pins"] if name not in taken and any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(patterns))]
        if not names:
            report.fault(f"pin group {patterns} matches no pin")
        for name in names:
            taken.add(name)
            layer, box = layout["pins"][name]
            if box is None:
                report.fault(f"pin {name} is not placed")
                continue
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if edge == "west":
                placed = box[0] <= tolerance and low <= centre_y <= high and centre_y < notch_y
            elif edge == "south":
                placed = box[1] <= tolerance and low <= centre_x <= high
            elif edge == "notch_west":
                placed = abs(box[2] - notch_x) <= tolerance and notch_y < centre_y <= high and low <= centre_y
            elif edge == "notch_south":
                placed = abs(box[3] - notch_y) <= tolerance and notch_x < centre_x < width and low <= centre_x <= high
            else:
                placed = False
            if not placed:
                report.fault(f"pin {name} at {box} is not on its {edge} edge span {low}..{high}")
            if layer not in tcl_list(settings["signal_layers"]):
                report.fault(f"pin {name} is on {layer}, outside the signal layers")
    for name in layout["pins"]:
        if name not in taken and name not in ("VDD", "VSS"):
            report.fault(f"pin {name} belongs to no pin group")
    print(f"pins: {len(taken)} checked")


def check_layers(settings, report):
    expected = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    if tcl_list(settings["signal_layers"]) != expected:
        report.fault(f"signal layers are {settings['signal_layers']}, not Metal1 to Metal5")
    print(f"layers: {settings['signal_layers']}")


def check_utilization(layout, settings, sizes, report):
    width, height = number(settings, "die_width"), number(settings, "die_height")
    area = width * height * 0.75
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout["components"].values()
               if master in sizes and not re.match(r"sg13g2_(fill|decap)", master))
    share = used / area
    print(f"utilization: {100 * share:.1f}% of the L ({area / 1e6:.3f} mm2)")
    if share > number(settings, "utilization_max"):
        report.fault(f"utilization {100 * share:.1f}% exceeds {100 * number(settings, 'utilization_max'):.0f}%")


def check_chains(layout, settings, report):
    components = layout["components"]
    pins_of = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pins_of[(inst, pin)] = net
    readers = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            readers.setdefault(net, []).append((inst, pin))

    scan_flops = [name for name, entry in components.items() if entry[0] in SCAN_CELLS]
    if not scan_flops:
        print("scan: the netlist holds no clk or hclk flops, so there are no chains to check")
        return
    chains = int(settings["scan_chains"])

    def next_hop(net, chain):
        """Follows buffers and inverters from a net to the next scan input or the chain's output."""
        seen, queue, found = {net}, [net], []
        while queue:
            here = queue.pop(0)
            if ("PIN", f"scan_out[{chain}]") in layout["nets"][here]:
                found.append(("out", None))
            for inst, pin in readers.get(here, []):
                master = components.get(inst, ("",))[0]
                if master in SCAN_CELLS and pin == "SCD":
                    found.append(("flop", inst))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    found.append(("latch", inst))
                elif (re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A") or (master.startswith("sg13g2_inv") and pin == "A"):
                    following = pins_of.get((inst, "X" if "inv" not in master else "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found

    lengths = []
    chained = set()
    for chain in range(chains):
        net = next((net for net, members in layout["nets"].items() if ("PIN", f"scan_in[{chain}]") in members), None)
        length, last = 0, None
        while net is not None:
            hops = next_hop(net, chain)
            if len(hops) != 1:
                report.fault(f"scan chain {chain} forks or stops after {length} flops at net {net}: {hops[:3]}")
                break
            kind, inst = hops[0]
            if kind == "out":
                break
            if kind == "flop":
                if inst in chained:
                    report.fault(f"scan chain {chain} meets {inst} twice")
                    break
                length += 1
                last = inst
                chained.add(inst)
            net = pins_of.get((inst, "Q"))
        if net is None:
            report.fault(f"scan chain {chain} does not reach scan_out[{chain}]")
        if last and re.search(r"(^|\.)stage1(\W|$)", last):
            report.fault(f"scan chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    loose = sorted(set(scan_flops) - chained)
    if loose:
        report.fault(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        report.fault(f"scan chains are unbalanced: {lengths}")
    print(f"scan: {chains} chains of {lengths} flops")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    settings = read_settings(sys.argv[2] if len(sys.argv) == 3 else "flow/settings.tcl")
    layout = read_def(sys.argv[1])
    sizes = lef_sizes([os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
                       if name.startswith(("RM_IHPSG13_1P", "sg13g2_stdcell"))])
    report = Report()
    check_layers(settings, report)
    check_macros(layout, settings, sizes, report)
    check_notch(layout, settings, sizes, report)
    check_pins(layout, settings, report)
    check_utilization(layout, settings, sizes, report)
    check_chains(layout, settings, report)
    if report.faults:
        print(f"floorplan check failed: {len(report.faults)} faults")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
