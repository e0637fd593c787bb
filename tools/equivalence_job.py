"""Writes the eqcheck job for the flow's netlist: the netlist copy without the scan outputs, and job.yaml."""

import argparse
import os
import re
import shutil
import sys


def strip_scan_outputs(source, target, top):
    text = open(source).read()
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    kept = [port for port in ports if not re.fullmatch(r"\\?scan_out(\[\d+\])?", port)]
    if len(kept) == len(ports):
        sys.exit(f"equivalence: {source} has no scan_out port")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text, found = re.subn(r"\boutput(\s+\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
    if found != 1:
        sys.exit(f"equivalence: the scan_out declaration of {source} was not found")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", default="rxe")
    parser.add_argument("--stages", help="synthesis stages as hints; none for a netlist that a hand patch changed")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    inputs = os.path.join(options.folder, "in")
    strip_scan_outputs(options.netlist, os.path.join(inputs, "net.v"), options.top)
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
    hints = "['in/stages']" if options.stages else "[]"
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in options.libraries)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{options.top}'
verilog_design2_top: '{options.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {{scan_en: 0, scan_mode: 0}}
hints: {hints}
threads: 4
budget_wall_s: {options.budget}
"""
    open(os.path.join(options.folder, "job.yaml"), "w").write(job)


main()
