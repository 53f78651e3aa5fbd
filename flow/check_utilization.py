"""Core utilization of the routed chip against the plan."""
import argparse
import re
import sys
from pathlib import Path


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            sites[match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", match[2])
            masters[match[1]] = (float(size[1]) * float(size[2]), kind[1].split())
    return masters, sites


def read_def(path, sites):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        width, height = sites[match[1]]
        x, y = float(match[2]) / scale, float(match[3]) / scale
        count_x, count_y = int(match[4]), int(match[5])
        step_x, step_y = float(match[6]) / scale, float(match[7]) / scale
        rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section or not rows:
        sys.exit(f"FAIL check-utilization: no rows or no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        sys.exit(f"FAIL check-utilization: {len(components)} components read, {section[1]} declared in {path}")
    return rows, components


def group(master):
    if re.match(r"sg13g2_s?dfr", master):
        return "flops"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffers, inverters and delay cells"
    if re.match(r"sg13g2_(tie|antenna)", master):
        return "tie cells and antenna diodes"
    return "other logic, latches and clock gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", type=float, required=True, help="planned utilization in percent")
    parser.add_argument("--low", type=float, required=True, help="lowest utilization that passes")
    parser.add_argument("--high", type=float, required=True, help="highest utilization that passes")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the floorplan's core area in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"FAIL check-utilization: {path} is missing")

    masters, sites = read_lefs(args.lef)
    rows, components = read_def(args.def_file, sites)
    missing = sorted({master for _, master in components} - set(masters))
    if missing:
        sys.exit(f"FAIL check-utilization: no LEF view of {', '.join(missing)}")

    # Fillers only take up the space that the rows have left, so they count
    # as free. Tie cells and antenna diodes count like logic, as in the check
    # of the placed design. The kit has no tap cells.
    # The core is the floorplan's. The rows can't stand for it: ahead of
    # routing they are cut back to the stretches that hold cells, so their
    # extent follows where the placer left the outermost cells.
    core = tuple(args.core)
    if core[2] <= core[0] or core[3] <= core[1]:
        sys.exit(f"FAIL check-utilization: the core {core} is empty")
    outside = [r for r in rows if r[0] < core[0] - 1e-3 or r[1] < core[1] - 1e-3
               or r[2] > core[2] + 1e-3 or r[3] > core[3] + 1e-3]
    if outside:
        sys.exit(f"FAIL check-utilization: {len(outside)} rows lie outside the core {core}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas, counts = {}, {}
    filler_area = 0.0
    for _, master in components:
        area, kind = masters[master]
        if kind[0] == "BLOCK":
            key = "macros"
        elif kind[0] != "CORE":
            continue
        elif kind[1:] == ["SPACER"]:
            filler_area += area
            continue
        else:
            key = group(master)
        areas[key] = areas.get(key, 0.0) + area
        counts[key] = counts.get(key, 0) + 1
    if "macros" not in areas or len(areas) < 2:
        sys.exit("FAIL check-utilization: no macros or no standard cells in the layout")

    used = sum(areas.values())
    utilization = 100 * used / core_area
    cell_area = used - areas["macros"]
    cells = sum(counts.values()) - counts["macros"]
    lines = [
        f"Core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area / 1e6:.3f} mm2, the floorplan's",
        "",
        f"{'group':<40} {'count':>7} {'area (mm2)':>11} {'of core':>8}",
    ]
    for key in sorted(areas, key=lambda key: -areas[key]):
        lines.append(f"{key:<40} {counts[key]:>7} {areas[key] / 1e6:>11.3f} {100 * areas[key] / core_area:>7.1f}%")
    lines += [
        f"{'standard cells':<40} {cells:>7} {cell_area / 1e6:>11.3f} {100 * cell_area / core_area:>7.1f}%",
        f"{'fillers, not counted':<40} {'':>7} {filler_area / 1e6:>11.3f} {100 * filler_area / core_area:>7.1f}%",
        "",
    ]
    verdict = "PASS" if args.low <= utilization <= args.high else "FAIL"
    summary = (f"{verdict} check-utilization: {utilization:.1f}% of the core under cells and macros "
               f"(plan {args.plan:g}%, band {args.low:g}% to {args.high:g}%)")
    Path(args.report).write_text("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines))
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
