#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================
"""Usage: scan_chains.py NETLIST.v OUT.svh CELL_MODEL.v...

Prints each chain's length and exits 1 on any fault."""

import re
import sys
from pathlib import Path

MAX_SPREAD = 1
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
LATCHES = re.compile(r"sg13g2_dll\w*$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


# ---------------------------------------------------------------- cell models
def cell_outputs(model_files):
    """Output pins of every cell module in the models."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declared in re.findall(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;)]+)", body):
                pins.update(pin.strip() for pin in declared.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


# ---------------------------------------------------------------- netlist
def split_nets(expression):
    if expression.startswith("{"):
        return [item.strip() for item in expression.strip("{}").split(",") if item.strip()]
    return [expression]


def read_netlist(path, outputs):
    text = Path(path).read_text()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

    masters, pins, drivers, unknown = {}, {}, {}, set()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "assign"):
            continue
        if master not in outputs:
            unknown.add(master)
            continue
        name = name.rstrip()
        masters[name] = master
        pins[name] = dict(CONNECTION.findall(body))
        for pin, expression in pins[name].items():
            if pin in outputs[master]:
                for net in split_nets(expression):
                    drivers[net] = (name, pin)

    aliases = {left: right for left, right in ASSIGN.findall(text)}
    return ports, masters, pins, drivers, aliases, unknown


# ---------------------------------------------------------------- tracing
class Netlist:
    def __init__(self, path, model_files):
        outputs = cell_outputs(model_files)
        self.ports, self.masters, self.pins, self.drivers, self.aliases, self.unknown = read_netlist(path, outputs)

    def source(self, net):
        """Follows a net back through buffers and inverters. Returns the driving
        port or cell pin as (net, instance, pin) and the inversion."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.ports.get(net) == "input":
                return (net, None, None), inverted
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return (net, None, None), inverted
            inst, pin = self.drivers[net]
            master = self.masters[inst]
            if BUFFERS.match(master):
                net = self.pins[inst].get("A", "")
            elif INVERTERS.match(master):
                net = self.pins[inst].get("A", "")
                inverted = not inverted
            else:
                return (net, inst, pin), inverted
        return (net, None, None), inverted

    def is_scan_flop(self, inst):
        return "SCD" in self.pins[inst] and "SCE" in self.pins[inst]

    def trace(self, chain):
        """Walks one chain backwards from its output to its input."""
        faults = []
        flops, latches = [], []
        inverted = False
        net = f"scan_out[{chain}]"
        while True:
            (net, inst, pin), flip = self.source(net)
            inverted ^= flip
            if inst is None:
                if net != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at {net or 'an open pin'}, not scan_in[{chain}]")
                break
            if self.is_scan_flop(inst) and pin in ("Q", "Q_N"):
                if inst in flops:
                    faults.append(f"chain {chain} loops at {inst}")
                    break
                flops.append(inst)
                inverted ^= pin == "Q_N"
                net = self.pins[inst].get("SCD", "")
            elif LATCHES.match(self.masters[inst]) and pin == "Q":
                latches.append(inst)
                net = self.pins[inst].get("D", "")
            else:
                faults.append(f"chain {chain} stops at {inst} ({self.masters[inst]}) pin {pin}")
                break
        flops.reverse()
        return flops, latches, inverted, faults


# ---------------------------------------------------------------- report
def write_parameters(path, lengths, inversions):
    chains = len(lengths)
    invert_bits = "".join("1" if inversions[chain] else "0" for chain in reversed(range(chains)))
    lines = [
        "// " + "=" * 76,
        f"// {Path(path).name} : traced scan chain lengths",
        "// " + "=" * 76,
        "",
        f"localparam int SCAN_CHAINS = {chains};",
        "localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        f"localparam logic [SCAN_CHAINS-1:0] SCAN_INVERT = {chains}'b{invert_bits};",
        f"localparam int SCAN_LONGEST = {max(lengths)};",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist_path, parameter_path, *model_files = sys.argv[1:]
    for path in [netlist_path, *model_files]:
        if not Path(path).is_file():
            sys.exit(f"fault: no file {path}")
    netlist = Netlist(netlist_path, model_files)
    faults = []
    if netlist.unknown:
        faults.append(f"cells without a model: {', '.join(sorted(netlist.unknown))}")

    chains = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if not chains:
        sys.exit("fault: the netlist has no scan_in port")
    lengths, inversions, chained = [], [], {}
    for chain in range(chains):
        flops, latches, inverted, chain_faults = netlist.trace(chain)
        faults += chain_faults
        for inst in flops:
            if inst in chained:
                faults.append(f"{inst} is on chains {chained[inst]} and {chain}")
            chained[inst] = chain
        lengths.append(len(flops))
        inversions.append(inverted)
        print(f"chain {chain}  length {len(flops):5d}  lockup latches {len(latches)}  "
              f"{'inverted' if inverted else 'true'}  "
              f"{flops[0] if flops else '-'} .. {flops[-1] if flops else '-'}")

    # Every scan flop on a chain, with scan_en on its enable
    scan_flops = [inst for inst in netlist.masters if netlist.is_scan_flop(inst)]
    loose = [inst for inst in scan_flops if inst not in chained]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    enables = {}
    for inst in scan_flops:
        net = netlist.pins[inst]["SCE"]
        if net not in enables:
            enables[net] = netlist.source(net)
        (origin, _, _), inverted = enables[net]
        if origin != "scan_en" or inverted:
            faults.append(f"{inst} SCE comes from {'inverted ' if inverted else ''}{origin}, not scan_en")

    spread = max(lengths) - min(lengths)
    print(f"scan flops {len(scan_flops)}  chained {len(chained)}  "
          f"longest {max(lengths)}  shortest {min(lengths)}  difference {spread}")
    if spread > MAX_SPREAD:
        faults.append(f"chain lengths differ by {spread}, more than {MAX_SPREAD}")

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"fault: {len(faults) - 20} more")
    if faults:
        sys.exit(1)
    write_parameters(parameter_path, lengths, inversions)


if __name__ == "__main__":
    main()
