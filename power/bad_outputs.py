"""Copy of the power runs' outputs with one change, which must turn one check of the report."""
import argparse
import csv
import json
import pathlib
import shutil
import sys

import bench_power

# Each change, and the line that the report must then print
CHANGES = {
    "idle_raised": ("FAIL idle share", "the idle run's standard cells draw as much as the workload's"),
    "idle_lowered": ("PASS idle share", "the idle run's standard cells draw 5% of the workload's"),
    "virus_lowered": ("FAIL virus highest", "the virus run draws half the core power of the highest other run"),
    "virus_raised": ("PASS virus highest", "the virus run draws 1.2 times the core power of the highest other run"),
    "ir_raised": ("FAIL IR of test=virus on VDD", "one VDD node of the virus run sits 25 mV lower"),
    "missing_table": ("FAIL power of test=idle", "the idle run has no instance table"),
    "bad_voltage": ("FAIL IR of test=virus on VSS", "a VSS node of the virus run has no voltage"),
}
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def link_tree(source, target):
    """A folder of links to the source's files, so that single files can be replaced."""
    for path in source.rglob("*"):
        copy = target / path.relative_to(source)
        if path.is_dir():
            copy.mkdir(parents=True, exist_ok=True)
        else:
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.symlink_to(path.resolve())


def own(path):
    """Replaces a link by a copy of its file."""
    source = path.resolve()
    path.unlink()
    shutil.copyfile(source, path)
    return path


def edit_table(path, change):
    delimiter = "\t" if path.suffix == ".tsv" else ","
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter=delimiter))
    change(rows[0], rows[1:])
    with open(path, "w", newline="") as table:
        csv.writer(table, delimiter=delimiter, lineterminator="\n").writerows(rows)


def scale_run(folder, factor):
    """Every power of a run, in its figures and its instance table, times the factor."""
    def scale_rows(header, rows):
        for row in rows:
            for column in POWER_COLUMNS:
                index = header.index(column)
                row[index] = repr(float(row[index]) * factor)
    edit_table(own(folder / "power" / "instances.tsv"), scale_rows)
    report_file = own(folder / "report.json")
    report = json.loads(report_file.read_text())
    for name in report["figures"]:
        if name.endswith("_mw") or name.endswith("_nj"):
            report["figures"][name] *= factor
    report_file.write_text(json.dumps(report, indent=1))


def core_mw(folder):
    figures = bench_power.read_figures(folder)
    return figures["power_mw"] - figures["pad_power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-liberty", required=True)
    parser.add_argument("--from", dest="source", type=pathlib.Path)
    parser.add_argument("--to", dest="target", type=pathlib.Path)
    parser.add_argument("--change", choices=sorted(CHANGES), required=True)
    parser.add_argument("--expected", action="store_true", help="print the line that the report must give")
    args = parser.parse_args()
    if args.expected:
        print(CHANGES[args.change][0])
        return 0
    if args.source is None or args.target is None:
        parser.error("--from and --to are needed")

    design, runs = bench_power.bench_runs(args.design)
    folders = dict(runs)
    source = args.source
    if args.target.exists():
        shutil.rmtree(args.target)
    args.target.mkdir(parents=True)
    for _, folder in runs:
        if (source / folder).is_dir():
            (args.target / folder).symlink_to((source / folder).resolve())

    def private(run):
        folder = args.target / folders[run]
        folder.unlink()
        link_tree(source / folders[run], folder)
        return folder

    def standard_cells_mw(run):
        cells = bench_power.library_cells(args.cell_liberty)
        return bench_power.cell_power(source / folders[run], cells, set(design["macros"]))["cells"]

    def highest_other_mw():
        return max(core_mw(source / folder) for name, folder in runs if name != "test=virus")

    try:
        if args.change in ("idle_raised", "idle_lowered"):
            share = 1.0 if args.change == "idle_raised" else 0.05
            scale_run(private("test=idle"), share * standard_cells_mw("test=workload") / standard_cells_mw("test=idle"))
        elif args.change in ("virus_lowered", "virus_raised"):
            share = 0.5 if args.change == "virus_lowered" else 1.2
            scale_run(private("test=virus"), share * highest_other_mw() / core_mw(source / folders["test=virus"]))
        elif args.change == "ir_raised":
            def lower_node(header, rows):
                index = header.index("Voltage")
                rows[len(rows) // 2][index] = repr(float(rows[len(rows) // 2][index]) - 0.025)
            edit_table(own(private("test=virus") / "ir" / "VDD.voltage.csv"), lower_node)
        elif args.change == "missing_table":
            (private("test=idle") / "power" / "instances.tsv").unlink()
        elif args.change == "bad_voltage":
            def blank_node(header, rows):
                rows[len(rows) // 3][header.index("Voltage")] = ""
            edit_table(own(private("test=virus") / "ir" / "VSS.voltage.csv"), blank_node)
    except (bench_power.Failure, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {args.change}: the outputs can't be changed ({error})")
        return 1
    print(f"{args.target}: {CHANGES[args.change][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
