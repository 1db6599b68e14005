#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell share, reach, ties and scan isolation
# ============================================================================
"""Usage: check_spares.py LAYOUT.def LEF_DIR...

Prints the spare cell figures and every fault, and exits 1 on a fault or on
anything it cannot read."""

import glob
import math
import os
import re
import sys

SPARE_SHARE_MIN = 0.02
REACH_MAX = 150.0
SPARE = re.compile(r"spare_(\d+)_(?:tie_)?\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SCAN_PORT = re.compile(r"scan_")
TURNED = ("W", "E", "FW", "FE")

# Cells that hold logic. Fill and decap are CORE SPACER, taps CORE WELLTAP.
LOGIC_CLASSES = ("CORE", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- views
class Macro:
    def __init__(self):
        self.size = None
        self.kind = None
        self.pins = {}


def read_lefs(folders):
    macros = {}
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
        if not paths:
            raise Unreadable(f"no LEF file in {folder}")
        for path in paths:
            macro, pin = None, None
            with open(path) as lef:
                for line in lef:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = Macro()
                        macros[words[1]] = macro
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and pin is None and macro.kind is None:
                        macro.kind = " ".join(words[1:])
                    elif words[0] == "SIZE":
                        macro.size = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        macro.pins[pin] = ["INOUT", "SIGNAL"]
                    elif words[0] == "DIRECTION" and pin:
                        macro.pins[pin][0] = words[1]
                    elif words[0] == "USE" and pin:
                        macro.pins[pin][1] = words[1]
                    elif words[0] == "END" and pin and words[1:2] == [pin]:
                        pin = None
    return macros


# ---------------------------------------------------------------- layout
def statements(lines, end):
    """Yields the statements of one DEF section, joined across lines."""
    text = ""
    for line in lines:
        if line.startswith(end):
            if text.strip():
                raise Unreadable(f"statement cut off before {end}: {text.strip()[:80]}")
            return
        text += line
        if line.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise Unreadable(f"no {end}")


def read_nets(lines):
    """Reads the connections of each net and skips its wiring."""
    nets, members, name = {}, None, None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in lines:
        text = line.strip()
        if text.startswith("END NETS"):
            if members is not None:
                raise Unreadable(f"net {name} is cut off")
            return nets
        if text.startswith("- "):
            if members is not None:
                raise Unreadable(f"net {name} is cut off")
            name = text.split()[1]
            members = nets.setdefault(name, [])
            text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
        if members is None:
            continue
        head = text.split("+", 1)[0].split(";", 1)[0]
        members.extend(pair.findall(head))
        if "+" in text or text.endswith(";"):
            members = None
    raise Unreadable("no END NETS")


def complete(path):
    """A layout cut short is refused, whatever sections it still holds."""
    with open(path, "rb") as layout:
        layout.seek(0, os.SEEK_END)
        layout.seek(max(0, layout.tell() - 200))
        if b"END DESIGN" not in layout.read():
            raise Unreadable(f"{path} does not end with END DESIGN")


def read_def(path):
    complete(path)
    units = None
    components, nets = {}, None
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for entry in statements(layout, "END COMPONENTS"):
                    found = placed.match(entry)
                    if not found:
                        if re.match(r"-\s+\S+\s+\S+", entry) and "UNPLACED" in entry:
                            name, master = entry.split()[1:3]
                            raise Unreadable(f"cell {name} ({master}) is not placed")
                        raise Unreadable(f"component not understood: {entry[:80]}")
                    name, master, status, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif line.startswith("NETS "):
                nets = read_nets(layout)
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    if not components:
        raise Unreadable("no COMPONENTS")
    if nets is None:
        raise Unreadable("no NETS")
    return units, components, nets


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        if len(self.faults) <= 20:
            print(f"FAIL {text}")


def centre(entry, macro, units):
    master, x, y, orient = entry
    width, height = macro.size
    if orient in TURNED:
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def check_share(spares, logic, components, macros, report):
    spare_area = sum(math.prod(macros[components[name][0]].size) for name in spares)
    logic_area = sum(math.prod(macros[components[name][0]].size) for name in logic)
    if logic_area <= 0:
        report.fault("no standard cell area to measure against")
        return
    share = spare_area / logic_area
    print(f"spares: {spare_area:.0f} um2 against {logic_area:.0f} um2 of standard cells "
          f"(class CORE and CORE ANTENNACELL, less spares), {100 * share:.2f}%, least {100 * SPARE_SHARE_MIN:.0f}%")
    if share < SPARE_SHARE_MIN:
        report.fault(f"spare cells take {100 * share:.2f}% of the cell area, below {100 * SPARE_SHARE_MIN:.0f}%")


def check_groups(spares, report):
    groups = {}
    for name in spares:
        groups.setdefault(SPARE.match(name).group(1), []).append(name)
    if not groups:
        report.fault("no spare cell group")
        return
    sizes = sorted(len(members) for members in groups.values())
    print(f"spares: {len(spares)} cells in {len(groups)} groups of {sizes[0]} to {sizes[-1]} cells")
    for group, members in sorted(groups.items()):
        if all(TIE.match(name) for name in members) or len(members) < 2:
            report.fault(f"spare group {group} holds only {', '.join(members)}")


def ring_search(x, y, bins, last_ring):
    """Nearest point, searched ring by ring of bins out from the cell."""
    column, row = int(x // REACH_MAX), int(y // REACH_MAX)
    best = math.inf
    for ring in range(last_ring + 1):
        for i in range(-ring, ring + 1):
            for j in range(-ring, ring + 1):
                if max(abs(i), abs(j)) == ring:
                    for px, py in bins.get((column + i, row + j), ()):
                        best = min(best, math.hypot(x - px, y - py))
        if best <= ring * REACH_MAX:
            break
    return best


def check_reach(spares, logic, components, macros, units, report):
    # Spares sorted into bins as wide as the limit, so the nearest spare within
    # the limit always lies in the 3 x 3 bins round a cell
    bins = {}
    for name in spares:
        x, y = centre(components[name], macros[components[name][0]], units)
        bins.setdefault((int(x // REACH_MAX), int(y // REACH_MAX)), []).append((x, y))
    if not bins:
        return
    nearby = {}
    farthest, farthest_cell, beyond = 0.0, None, []
    for name in logic:
        x, y = centre(components[name], macros[components[name][0]], units)
        column, row = int(x // REACH_MAX), int(y // REACH_MAX)
        candidates = nearby.get((column, row))
        if candidates is None:
            candidates = [point for i in (-1, 0, 1) for j in (-1, 0, 1) for point in bins.get((column + i, row + j), ())]
            nearby[(column, row)] = candidates
        distance = min((math.hypot(x - px, y - py) for px, py in candidates), default=math.inf)
        if distance > REACH_MAX:
            last_ring = max(abs(column - i) + abs(row - j) for i, j in bins)
            distance = ring_search(x, y, bins, last_ring)
            beyond.append((distance, name))
        if distance > farthest:
            farthest, farthest_cell = distance, name
    print(f"spares: farthest standard cell {farthest:.1f} um from the nearest spare cell "
          f"(Euclidean, centre to centre), limit {REACH_MAX:.0f} um, at {farthest_cell}")
    for distance, name in sorted(beyond, reverse=True):
        report.fault(f"cell {name} is {distance:.1f} um from the nearest spare cell")


def check_ties(spares, components, macros, nets, report):
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    tied, untied = 0, 0
    for name in spares:
        master = components[name][0]
        if TIE.match(master):
            continue
        for pin, (direction, use) in macros[master].pins.items():
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            drivers = []
            for inst, other in nets.get(net, ()):
                if inst == "PIN":
                    drivers.append((None, f"port {other}"))
                elif inst in components and macros[components[inst][0]].pins.get(other, ["INPUT"])[0] != "INPUT":
                    drivers.append((components[inst][0], f"{inst}/{other}"))
            if net is None:
                report.fault(f"spare input {name}/{pin} is on no net")
            elif len(drivers) != 1 or not TIE.match(drivers[0][0] or ""):
                source = ", ".join(text for _, text in drivers) or "nothing"
                report.fault(f"spare input {name}/{pin} is on net {net}, driven by {source}, not by a tie cell alone")
            else:
                tied += 1
                continue
            untied += 1
    print(f"spares: {tied} inputs tied, {untied} not")


def check_scan(spares, components, macros, nets, report):
    """Follows every net of a spare pin through buffers and inverters."""
    nets_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            nets_of.setdefault(inst, []).append((pin, net))
    spare_set = set(spares)

    for name in spares:
        macro = macros[components[name][0]]
        if "SCD" in macro.pins or "SCE" in macro.pins:
            report.fault(f"spare {name} is a scan cell ({components[name][0]})")

    start = sorted({net for name in spares for _, net in nets_of.get(name, ())})
    followed = 0
    for first in start:
        seen, queue, reached = {first}, [first], []
        while queue:
            net = queue.pop()
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if SCAN_PORT.match(pin):
                        reached.append(f"port {pin}")
                    continue
                master = components.get(inst, ("",))[0]
                macro = macros.get(master)
                if macro is None:
                    continue
                if pin in ("SCD", "SCE") and "SCD" in macro.pins:
                    reached.append(f"{inst}/{pin}")
                elif BUFFER.match(master) and inst not in spare_set:
                    for _, other in nets_of.get(inst, ()):
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
        followed += len(seen) - 1
        if reached:
            report.fault(f"net {first} of a spare cell reaches {len(reached)} scan ports and pins, such as {reached[0]}")
    print(f"spares: {len(start)} nets of spare pins followed through {followed} more nets of buffers")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        units, components, nets = read_def(sys.argv[1])
        macros = read_lefs(sys.argv[2:])
    except (OSError, Unreadable) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    report = Report()
    missing = sorted({master for master, *_ in components.values() if master not in macros or macros[master].size is None})
    if missing:
        report.fault(f"no LEF view of {', '.join(missing)}")
        print("spare check failed: the views are incomplete")
        return 1
    spares = sorted(name for name in components if SPARE.match(name))
    spare_set = set(spares)
    logic = [name for name, entry in components.items()
             if macros[entry[0]].kind in LOGIC_CLASSES and name not in spare_set]

    check_share(spares, logic, components, macros, report)
    check_groups(spares, report)
    check_reach(spares, logic, components, macros, units, report)
    check_ties(spares, components, macros, nets, report)
    check_scan(spares, components, macros, nets, report)
    if report.faults:
        print(f"spare check failed: {len(report.faults)} faults")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
