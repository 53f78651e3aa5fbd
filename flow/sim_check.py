"""Runs a netlist bench and judges it by its exit status, its pass line and its summary line."""
import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="check name for the verdict line")
    parser.add_argument("--dir", required=True, help="folder of the bench, which gets the log and the report")
    parser.add_argument("--passed", required=True, help="line that the bench prints when it passes")
    parser.add_argument("command", nargs="+", help="simulation command, run in the bench folder")
    args = parser.parse_args()

    folder = Path(args.dir)
    log = folder / "sim.log"
    start = time.monotonic()
    try:
        with log.open("w") as output:
            status = subprocess.call(args.command, cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    seconds = time.monotonic() - start

    # A bench that stops early prints neither line, whatever its exit status.
    lines = log.read_text().splitlines()
    summaries = [line.removeprefix("summary: ") for line in lines if line.startswith("summary: ")]
    passed = status == 0 and args.passed in lines and len(summaries) == 1
    figure = summaries[0] if len(summaries) == 1 else "no summary line from the bench"
    verdict = f"{'PASS' if passed else 'FAIL'} {args.name}: {figure}, exit status {status}, {seconds:.1f} s"

    bench_lines = [line for line in lines if "warning" not in line]
    report = [verdict, "", f"Command: {' '.join(args.command)}",
              f"Run time: {seconds:.1f} s, compilation included", "", "Bench output:"] + bench_lines
    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
