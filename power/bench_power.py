"""Power of every bench run and static IR drop, from sign-off's power and ir checks."""
import argparse
import concurrent.futures
import csv
import fnmatch
import json
import math
import pathlib
import re
import subprocess
import sys

# Static drop is linear in the currents, so the drop at 1.25 times the power
# is 1.25 times the one that sign-off computes.
SUPPLY_V = 1.2
IR_SCALE = 1.25
IR_LIMIT_MV = 0.02 * SUPPLY_V * 1e3
IDLE_LIMIT = 0.15
SPOT_SPACING_UM = 50.0
SPOT_COUNT = 5

PAD_CELLS = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad_*"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]


class Failure(Exception):
    pass


def bench_runs(design_file):
    """Sign-off's name of each bench run, and the folder that its outputs go to."""
    design = json.loads(pathlib.Path(design_file).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        folder = re.sub(r"[^A-Za-z0-9]+", "_", name.removeprefix("test=")).strip("_")
        runs.append((name, folder))
    return design, runs


# Sign-off runs

def run_signoff(args, name, folder):
    checks = "power,ir" if name in args.ir else "power"
    out = args.out / folder
    command = [*args.signoff.split(), "run", args.config, "--only", checks, "-j", str(args.cores),
               "-D", f"build={args.build}", "-D", f"power_run={name}", "--out", str(out)]
    with open(args.out / f"{folder}.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return name, folder, checks, status, (out / "report.json").is_file()


def run(args):
    _, runs = bench_runs(args.design)
    if args.runs:
        unknown = set(args.runs) - {name for name, _ in runs}
        if unknown:
            raise Failure(f"not a bench run of {args.design}: {', '.join(sorted(unknown))}")
        runs = [entry for entry in runs if entry[0] in args.runs]
    args.out.mkdir(parents=True, exist_ok=True)
    missing = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, folder, checks, status, written in pool.map(lambda entry: run_signoff(args, *entry), runs):
            print(f"{name}: {checks} in {args.out / folder}, exit {status}", flush=True)
            if not written:
                print(f"FAIL {name}: no report.json, see {args.out / folder}.log")
                missing += 1
    return 1 if missing else 0


# Reading the outputs

def read_report(folder, check):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        result = report["checks"][check]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no {check} check ({error.__class__.__name__}: {error})")
    if result.get("status") != "pass":
        texts = [item.get("text", "") for item in result.get("items", []) if item.get("status") != "pass"]
        raise Failure(f"{path}: the {check} check did not pass ({result.get('status')}: {'; '.join(texts)})")
    return report


def read_figures(folder):
    report = read_report(folder, "power")
    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise Failure(f"{folder / 'report.json'}: figure {name} is {value!r}")
        figures[name] = float(value)
    return figures


def library_cells(liberty):
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", pathlib.Path(liberty).read_text(), re.M)
    if not cells:
        raise Failure(f"{liberty}: no cells")
    return set(cells)


def cell_power(folder, standard_cells, macros):
    """Power of the standard cells, macros and pads, summed over power/instances.tsv (mW)."""
    path = folder / "power" / "instances.tsv"
    sums = {"cells": 0.0, "macros": 0.0, "pads": 0.0}
    try:
        with open(path, newline="") as table:
            rows = csv.DictReader(table, delimiter="\t")
            count = 0
            for row in rows:
                cell = row["cell"]
                total = float(row["total_w"]) * 1e3
                if not math.isfinite(total):
                    raise ValueError(f"power {row['total_w']} of {row['instance']}")
                if cell in standard_cells:
                    sums["cells"] += total
                elif cell in macros:
                    sums["macros"] += total
                elif any(fnmatch.fnmatch(cell, pattern) for pattern in PAD_CELLS):
                    sums["pads"] += total
                else:
                    raise ValueError(f"{row['instance']} is of the cell {cell}, neither a standard cell, "
                                     "a macro nor a pad")
                count += 1
    except (OSError, KeyError, TypeError, ValueError, csv.Error) as error:
        raise Failure(f"{path}: {error}")
    if count == 0:
        raise Failure(f"{path}: no instances")
    return sums


def supply_voltage(folder, net):
    path = folder / "ir" / f"{net}.log"
    try:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", path.read_text(), re.M)
        return float(match.group(1))
    except (OSError, AttributeError, ValueError) as error:
        raise Failure(f"{path}: no supply voltage ({error})")


def read_drops(folder, net):
    """Static drop (mV) at every node of a net, with its place."""
    path = folder / "ir" / f"{net}.voltage.csv"
    supply = supply_voltage(folder, net)
    if abs(supply - (SUPPLY_V if net == "VDD" else 0.0)) > 1e-3:
        raise Failure(f"{folder / 'ir' / net}.log: supply of {supply} V")
    nodes = []
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = (supply - volts) if net == "VDD" else volts - supply
                if not math.isfinite(drop):
                    raise ValueError(f"voltage {row['Voltage']}")
                nodes.append((drop * 1e3, float(row["X location"]), float(row["Y location"]),
                              row["Instance"], row["Terminal"]))
    except (OSError, KeyError, TypeError, ValueError, csv.Error) as error:
        raise Failure(f"{path}: {error}")
    if not nodes:
        raise Failure(f"{path}: no nodes")
    return nodes


def hot_spots(nodes):
    """The worst nodes, each at least SPOT_SPACING_UM from the ones before it."""
    spots = []
    for node in sorted(nodes, key=lambda node: -node[0]):
        if all(math.hypot(node[1] - spot[1], node[2] - spot[2]) >= SPOT_SPACING_UM for spot in spots):
            spots.append(node)
            if len(spots) == SPOT_COUNT:
                break
    return spots


# Report

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, text=""):
        self.lines.append(text)

    def check(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        self.failures += 0 if passed else 1

    def table(self, header, rows):
        self.add(".. list-table::")
        self.add("   :header-rows: 1")
        self.add()
        for row in [header, *rows]:
            for index, cell in enumerate(row):
                self.add(f"   {'* -' if index == 0 else '  -'} {cell}")
        self.add()


def report(args):
    design, runs = bench_runs(args.design)
    standard_cells = library_cells(args.cell_liberty)
    macros = set(design["macros"])
    out = args.out
    page = Report()
    page.add("Bench power and IR drop")
    page.add("=======================")
    page.add()
    page.add(f"Outputs of sign-off's power and ir checks in {out}, one folder per bench run.")
    page.add()

    # Power of every run
    power = {}
    for name, folder in runs:
        try:
            figures = read_figures(out / folder)
            figures.update(cell_power(out / folder, standard_cells, macros))
            power[name] = (folder, figures)
        except Failure as error:
            page.check(False, f"power of {name}: {error}")
    rows = []
    for name, (folder, figures) in power.items():
        core = figures["power_mw"] - figures["pad_power_mw"]
        rows.append([name, f"{figures['power_mw']:.2f}", f"{core:.2f}", f"{figures['cells']:.2f}",
                     f"{figures['clock_power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}",
                     f"{figures['pad_power_mw']:.2f}", f"{figures['workload_ns'] / 1e3:.1f}", f"``{folder}``"])
    page.add("Power by run, in mW, averaged over the run's time (us). Core is the total without the pads, "
             "and standard cells are the core without the SRAM macros.")
    page.add()
    page.table(["Run", "Total", "Core", "Standard cells", "Clock", "Macros", "Pads", "Time", "Output"], rows)

    # The standard cells' share must agree between the instance table and the groups.
    for name, (folder, figures) in power.items():
        groups = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        page.check(abs(groups - figures["cells"]) <= 0.01 * figures["power_mw"] + 1e-3,
                   f"cells of {name}: {figures['cells']:.3f} mW from power/instances.tsv against "
                   f"{groups:.3f} mW from the totals ({folder})")

    # Virus highest
    virus = args.virus
    if virus in power:
        virus_core = power[virus][1]["power_mw"] - power[virus][1]["pad_power_mw"]
        others = [(figures["power_mw"] - figures["pad_power_mw"], name) for name, (_, figures) in power.items()
                  if name != virus]
        highest = max(others, default=(0.0, "none"))
        page.check(len(power) == len(runs) and virus_core > highest[0],
                   f"virus highest: {virus} draws {virus_core:.2f} mW from the core supply "
                   f"({power[virus][0]}), the next is {highest[1]} with {highest[0]:.2f} mW "
                   f"({power[highest[1]][0] if highest[1] in power else '-'}), {len(power)} of {len(runs)} runs read")
    else:
        page.check(False, f"virus highest: no power of {virus}")

    # Idle against the sustained workload, standard cells alone
    idle, workload = args.idle, args.workload
    if idle in power and workload in power and power[workload][1]["cells"] > 0:
        ratio = power[idle][1]["cells"] / power[workload][1]["cells"]
        page.check(ratio <= IDLE_LIMIT,
                   f"idle share: {idle} {power[idle][1]['cells']:.3f} mW ({power[idle][0]}) is "
                   f"{100 * ratio:.1f}% of {workload} {power[workload][1]['cells']:.3f} mW "
                   f"({power[workload][0]}) in standard cells (at most {100 * IDLE_LIMIT:.0f}%)")
    else:
        page.check(False, f"idle share: no standard-cell power of {idle} or {workload}")
    page.add()

    # Static IR drop, scaled to the margin
    for name in args.ir:
        folder = dict(runs).get(name)
        if folder is None:
            page.check(False, f"IR of {name}: not a bench run")
            continue
        page.add(f"IR drop on {name} ({folder}), at {IR_SCALE} times its power")
        page.add()
        try:
            ir = read_report(out / folder, "ir")
            reported = float(ir["figures"]["ir_drop_mv"])
        except (Failure, KeyError, TypeError, ValueError) as error:
            page.check(False, f"IR of {name}: {error}")
            continue
        worst = 0.0
        for net in args.nets:
            try:
                nodes = read_drops(out / folder, net)
            except Failure as error:
                page.check(False, f"IR of {name} on {net}: {error}")
                continue
            spots = hot_spots(nodes)
            worst = max(worst, spots[0][0])
            page.table(["Drop (mV)", f"At {IR_SCALE} times (mV)", "x (um)", "y (um)", "Pin"],
                       [[f"{drop:.3f}", f"{IR_SCALE * drop:.3f}", f"{x:.1f}", f"{y:.1f}",
                         f"``{instance}/{terminal}``"] for drop, x, y, instance, terminal in spots])
            page.check(IR_SCALE * spots[0][0] <= IR_LIMIT_MV,
                       f"IR of {name} on {net}: {IR_SCALE * spots[0][0]:.3f} mV at {IR_SCALE} times the power "
                       f"(at most {IR_LIMIT_MV:g} mV), {spots[0][0]:.3f} mV at ({spots[0][1]:.1f}, "
                       f"{spots[0][2]:.1f}) from {folder}/ir/{net}.voltage.csv")
            page.add()
        page.check(abs(worst - reported) <= 0.01 + 0.001 * reported,
                   f"IR of {name}: worst node {worst:.3f} mV against sign-off's ir_drop_mv {reported:.3f} mV")
        page.add()

    page.add(f"{page.failures} checks failed.")
    text = "\n".join(page.lines) + "\n"
    if args.output:
        args.output.write_text(text)
    sys.stdout.write(text)
    return 1 if page.failures else 0


def sources(args):
    """[power] sources lines from the feed points that feed_points.tcl wrote."""
    points = {}
    try:
        with open(args.feed_points, newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                point = [row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3)]
                points.setdefault(row["net"], []).append(point)
    except (OSError, KeyError, TypeError, ValueError, csv.Error) as error:
        raise Failure(f"{args.feed_points}: {error}")
    if not points:
        raise Failure(f"{args.feed_points}: no feed points")
    for net, entries in sorted(points.items()):
        print(f"sources.{net} = {json.dumps(entries)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", type=pathlib.Path, help="folder of the runs' outputs")
    parser.add_argument("--ir", action="append", help="a run that also gets the ir check (test=virus and test=bist "
                        "unless given)")
    commands = parser.add_subparsers(dest="command", required=True)

    runner = commands.add_parser("run", help="run sign-off's power check on bench runs")
    runner.add_argument("--config", required=True)
    runner.add_argument("--build", required=True)
    runner.add_argument("--signoff", default="signoff")
    runner.add_argument("--jobs", type=int, default=2, help="runs side by side")
    runner.add_argument("--cores", type=int, default=1, help="cores of each run")
    runner.add_argument("runs", nargs="*", help="default: every run of the bench")

    reporter = commands.add_parser("report", help="tabulate and check the outputs")
    reporter.add_argument("--cell-liberty", required=True, help="the standard cells' Liberty")
    reporter.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    reporter.add_argument("--virus", default="test=virus")
    reporter.add_argument("--idle", default="test=idle")
    reporter.add_argument("--workload", default="test=workload")
    reporter.add_argument("--output", type=pathlib.Path)

    feeds = commands.add_parser("sources", help="print the feed points as [power] sources")
    feeds.add_argument("feed_points", type=pathlib.Path)

    args = parser.parse_args()
    args.ir = args.ir or ["test=virus", "test=bist"]
    if args.command != "sources" and args.out is None:
        parser.error("--out is needed")
    try:
        return {"run": run, "report": report, "sources": sources}[args.command](args)
    except Failure as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
