"""Standard-cell power of one bench run by unit and by clock-tree segment.

Reads the routed DEF and the cells' LEF for the clock network, and the
sign-off power check's folder of the run for each instance's power and each
net's activity. Every instance of the power table must land in exactly one
unit, and the units must add up to the table's total.
"""
import argparse
import collections
import csv
import math
import pathlib
import re
import sys

PAD_PATTERN = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
GATE_CELL = "sg13g2_slgcp_1"
REPEATER_PATTERN = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_ROOTS = {"core_clk": "u_pad_core_clk", "host_clk": "u_pad_host_clk"}


class Failure(Exception):
    pass


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise Failure("no pin directions in the LEF files")
    return directions


def read_def(path):
    """Cells of the components and the pins of every net."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    cells[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    statement = [words]
                elif statement:
                    statement.append(words)
                if statement and (";" in words):
                    tokens = [word for part in statement for word in part]
                    name = tokens[1].replace("\\", "")
                    pins = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                        index += 4
                    nets[name] = pins
                    statement = []
                elif statement and words[0] in ("+", "NEW") and len(statement) > 1:
                    # routing follows the pin list; keep reading until ';'
                    pass
    if not cells or not nets:
        raise Failure(f"{path}: no components or nets")
    return cells, nets


def read_power(path):
    rows = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            total = float(row["total_w"])
            if not math.isfinite(total) or total < 0:
                raise Failure(f"{path}: power {row['total_w']} of {row['instance']}")
            rows[row["instance"]] = (row["cell"], total * 1e3)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def clock_network(cells, nets, directions, root_inst):
    """Walks a clock from its pad: tree cells with their segment, and leaves with their clock source."""
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            direction = directions.get((cells.get(inst), pin))
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            elif direction == "INPUT":
                loads[net].append((inst, pin))
    root_net = drivers.get((root_inst, "p2c"))
    if root_net is None:
        raise Failure(f"no net on {root_inst} p2c")

    tree = {}
    leaves = {}
    stack = [(root_net, None)]
    while stack:
        net, gate = stack.pop()
        for inst, pin in loads[net]:
            cell = cells[inst]
            if cell == GATE_CELL and pin == "CLK":
                tree[inst] = gate
                out = drivers.get((inst, "GCLK"))
                if out:
                    stack.append((out, inst))
            elif REPEATER_PATTERN.match(cell) and pin == "A":
                tree[inst] = gate
                out = drivers.get((inst, "X")) or drivers.get((inst, "Y"))
                if out:
                    stack.append((out, gate))
            else:
                leaves[inst] = (gate, net, pin)
    return tree, leaves


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    if parts[1] == "u_pipeline" and len(parts) > 3:
        return ".".join(parts[1:3])
    return parts[1]


def report(args):
    directions = read_pin_directions(args.lef)
    cells, nets = read_def(args.defile)
    power = read_power(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")

    networks = {clock: clock_network(cells, nets, directions, root) for clock, root in CLOCK_ROOTS.items()}

    segment = {}
    for clock, (tree, _) in networks.items():
        for inst, gate in tree.items():
            if clock == "host_clk":
                segment[inst] = "host_clk tree"
            elif inst.startswith("core_clk_north"):
                segment[inst] = "core_clk early north branch"
            elif cells[inst] == GATE_CELL:
                segment[inst] = f"gate {inst.removesuffix('.u_cell')}"
            elif gate is None:
                segment[inst] = "core_clk trunk (pad to gates and free registers)"
            else:
                segment[inst] = f"below {gate.removesuffix('.u_cell')}"

    units = collections.Counter()
    clock_segments = collections.Counter()
    segment_cells = collections.Counter()
    total = 0.0
    for inst, (cell, milliwatts) in power.items():
        if PAD_PATTERN.match(cell) or cell.startswith("RM_IHPSG13"):
            continue
        total += milliwatts
        if inst in segment:
            clock_segments[segment[inst]] += milliwatts
            segment_cells[segment[inst]] += 1
            units["clock tree and gates"] += milliwatts
            continue
        unit = unit_of(inst)
        if unit is None:
            unit = "u_core (top level)" if inst.startswith("u_core.") else "repair, tie and other cells"
        units[unit] += milliwatts
    if abs(sum(units.values()) - total) > 1e-9:
        raise Failure("the units do not add up to the total")

    # Registers whose clock toggles in the run
    clocked = collections.defaultdict(lambda: collections.Counter())
    register_count = collections.Counter()
    for clock, (_, leaves) in networks.items():
        for inst, (gate, net, pin) in leaves.items():
            if cells[inst].startswith("RM_IHPSG13") or PAD_PATTERN.match(cells[inst]):
                continue
            rate = activity.get(f"{inst}.{pin}")
            if rate is None:
                raise Failure(f"no activity for {inst}.{pin} on clock net {net}")
            source = clock if gate is None else gate.removesuffix(".u_cell")
            if clock == "core_clk" and gate is None and segment.get(nets_driver(nets, net, cells, directions), "").startswith("core_clk early"):
                source = "core_clk early north branch"
            register_count[source] += 1
            if rate > 0:
                clocked[source][unit_of(inst) or inst.split(".")[0]] += 1

    lines = []
    lines.append(f"Standard-cell power of {args.run.name}: {total:.3f} mW (typical corner)")
    lines.append("")
    lines.append("By unit (mW)")
    for unit, milliwatts in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"  {unit:52s} {milliwatts:8.3f}")
    lines.append("")
    lines.append("Clock network by segment (mW, cells)")
    for name, milliwatts in sorted(clock_segments.items(), key=lambda item: -item[1]):
        lines.append(f"  {name:52s} {milliwatts:8.3f} {segment_cells[name]:6d}")
    lines.append("")
    lines.append("Registers whose clock toggles in the run, by clock source and unit")
    for source in sorted(register_count):
        if not clocked[source]:
            lines.append(f"  {source:52s} 0 of {register_count[source]}")
            continue
        count = sum(clocked[source].values())
        lines.append(f"  {source:52s} {count} of {register_count[source]}")
        for unit, number in sorted(clocked[source].items(), key=lambda item: -item[1]):
            lines.append(f"      {unit:48s} {number}")
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    print(text, end="")


def nets_driver(nets, net, cells, directions):
    for inst, pin in nets.get(net, []):
        if inst != "PIN" and directions.get((cells.get(inst), pin)) == "OUTPUT":
            return inst
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defile", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="the power check's folder of one run")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        report(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL idle breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
