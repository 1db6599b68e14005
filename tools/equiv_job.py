#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck jobs and netlist copies for the equivalence step
# ============================================================================
"""Usage: equiv_job.py RUN SYNTH.v LAST.v STAGES LIB... [--remove PORT]...

Writes RUN/in/synth.v and RUN/in/last.v without the named outputs, and the
jobs RUN/rtl.yaml (reference against synth.v) and RUN/layout.yaml (synth.v
against the last netlist). RUN/in/ref.v must come from gatesyn ref."""

import argparse
import json
import os
import re
import sys

THREADS = int(os.environ.get("EQUIV_THREADS", "3"))
WALL_S = int(os.environ.get("EQUIV_WALL", "600"))
MEMORY_GB = 8


# ---------------------------------------------------------------- netlist copy
def copy_without(source, target, ports):
    """Copies a flat netlist with the given outputs turned into wires."""
    with open(source) as handle:
        text = handle.read()
    header, close, body = text.partition(");")
    for port in ports:
        header, found = re.subn(r",\s*%s\b" % re.escape(port), "", header, count=1)
        if not found:
            header, found = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
        body, declared = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port),
                                 r"wire \1%s;" % port, body, count=1)
        if not (found and declared):
            sys.exit("%s: output %s not found" % (source, port))
    with open(target, "w") as handle:
        handle.write(header + close + body)


# ---------------------------------------------------------------- job text
def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def job(golden, candidate, top, libs, clocks, resets, extra, name):
    lines = [
        "input_paths:",
        "  - " + quoted(golden),
        "  - " + quoted(candidate),
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: " + quoted(libs),
        "mode: replace",
        "clock: " + quoted(clocks),
        "reset: {" + ", ".join("%s: %d" % item for item in resets.items()) + "}",
        "reset_cycles: 2",
        "constants: {scan_en: 0}",
        "control_rule: off",
    ]
    lines += extra
    lines += [
        "report_json: %s.json" % name,
        "log_file: %s.detail.log" % name,
        "threads: %d" % THREADS,
        "budget_wall_s: %d" % WALL_S,
        "budget_rss_gb: %d" % MEMORY_GB,
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("synth")
    parser.add_argument("last")
    parser.add_argument("stages")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1

    # Inputs lie one folder below the run, by their real paths
    inputs = os.path.join(args.run, "in")
    os.makedirs(inputs, exist_ok=True)
    copy_without(args.synth, os.path.join(inputs, "synth.v"), args.remove)
    copy_without(args.last, os.path.join(inputs, "last.v"), args.remove)
    libs = [os.path.realpath(lib) for lib in args.libs]
    stages = os.path.realpath(args.stages)
    if not os.path.isfile(os.path.join(stages, "hints.lec")):
        sys.exit("%s holds no hints.lec" % stages)

    # RTL against synthesis. Reads past the end of an array are x in the
    # reference (SV-276), and synthesis may return any value there, so an x
    # of the reference is a don't-care.
    rtl = job(["in/ref.v", "in/ref.v.boxes"], ["in/synth.v", "in/ref.v.boxes"], top, libs,
              clocks, resets, ["coarse_cells: true", "golden_x: dont_care",
                               "hints: ['%s']" % stages], "rtl")

    # Synthesis against the last netlist. Both are gates, so x is not at issue.
    layout = job(["in/synth.v"], ["in/last.v"], top, libs, clocks, resets,
                 ["golden_x: free"], "layout")

    for name, text in (("rtl.yaml", rtl), ("layout.yaml", layout)):
        with open(os.path.join(args.run, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
