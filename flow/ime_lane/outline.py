#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN = 1.08

UTILIZATION = 0.52
ASPECT = 0.5  # height over width
TREE_AND_REPAIR = 0.10

SCAN_TWIN = re.compile(r"^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$")
NON_SCAN_NAME = "key_"


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_modules(netlist):
    text = re.sub(r"\(\*.*?\*\)", " ", Path(netlist).read_text(), flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, flags=re.MULTILINE | re.DOTALL):
        name = match.group(1).lstrip("\\")
        instances = []
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        modules[name] = instances
    return modules


def leaf_cells(modules, module, path=""):
    for master, instance in modules[module]:
        full_name = f"{path}{instance}"
        if master in modules:
            yield from leaf_cells(modules, master, full_name + "/")
        else:
            yield master, full_name


def scan_master(master, instance):
    twin = SCAN_TWIN.match(master)
    if not twin or NON_SCAN_NAME in instance:
        return master
    return f"SDF{twin.group(1)}{twin.group(2)}"


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ime_lane")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lefs = sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    sizes = read_sizes(lefs)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"module {arguments.top} not found in {arguments.netlist}")

    cells = flops = scan_flops = 0
    synthesized_area = scan_area = 0.0
    units = {}
    for master, instance in leaf_cells(modules, arguments.top):
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({instance})")
        swapped = scan_master(master, instance)
        cells += 1
        flops += master.startswith("DFF")
        scan_flops += swapped != master
        synthesized_area += sizes[master]
        scan_area += sizes[swapped]
        unit = instance.split("/")[0] if "/" in instance else arguments.top
        count, area = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, area + sizes[swapped])

    print(f"{'unit':<24} {'cells':>7} {'area um2':>9}")
    for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<24} {count:>7} {area:>9.1f}")

    core_area = scan_area * (1 + TREE_AND_REPAIR) / UTILIZATION
    core_width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    core_height = snap(core_width * ASPECT, ROW_HEIGHT)
    die_width = round(core_width + 2 * MARGIN, 4)
    die_height = round(core_height + 2 * MARGIN, 4)

    print(f"cells {cells}, flops {flops}, scan flops {scan_flops}")
    print(f"synthesized area {synthesized_area:.1f} um2, after scan swap {scan_area:.1f} um2")
    print(f"core {core_width} x {core_height} um ({core_width * core_height:.1f} um2), die {die_width} x {die_height} um")
    print(f"utilization of the scan-swapped area {100 * scan_area / (core_width * core_height):.1f}%, "
          f"with {100 * TREE_AND_REPAIR:.0f}% for tree and repair {100 * scan_area * (1 + TREE_AND_REPAIR) / (core_width * core_height):.1f}%")

    Path(arguments.output).write_text(
        f"export DIE_AREA  = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {MARGIN} {MARGIN} {round(MARGIN + core_width, 4)} {round(MARGIN + core_height, 4)}\n"
        f"export SCAN_SWAPPED_AREA = {scan_area:.3f}\n")


if __name__ == "__main__":
    main()
