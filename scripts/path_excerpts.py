# PIGNUT-TDE worst path excerpts

# usage: python3 scripts/path_excerpts.py TIMING_DIR OUTPUT
# TIMING_DIR is a sign-off run's timing folder, with MODE/CORNER/setup.rpt and hold.rpt. For each mode,
# corner and check the output holds the worst path's start, end, group and slack, and its launch side.
import pathlib
import re
import sys

timing = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
if not reports:
    sys.exit(f"path_excerpts: no setup.rpt or hold.rpt under {timing}")

lines = [f"Worst setup and hold paths, written by scripts/path_excerpts.py from {timing.name}/MODE/CORNER/*.rpt",
         "of the sign-off run that the README names: the launch side, from the clock or input port to the arrival time; the capture side is in the reports.", ""]
for report in sorted(reports, key=lambda path: (path.parts[-3], path.parts[-2], path.name)):
    text = report.read_text()
    paths = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    worst = None
    for path in paths:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not match:
            sys.exit(f"path_excerpts: a path in {report} has no slack line")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, path)
    if worst is None:
        sys.exit(f"path_excerpts: {report} holds no path")
    slack, path = worst
    mode, corner, check = report.parts[-3], report.parts[-2], report.stem
    body = path.splitlines()
    start = next(line for line in body if line.startswith("Startpoint:"))
    end = next(line for line in body if line.startswith("Endpoint:"))
    group = next(line for line in body if line.startswith("Path Group:"))
    lines.append(f"== {check} {mode} {corner}: slack {slack:.3f} ns")
    lines += [start, end, group]
    # the data path runs from the launching register's clock pin to the arrival time
    data = []
    started = False
    for line in body:
        if "data arrival time" in line:
            data.append(line)
            break
        if re.search(r"/CLK \(|\(in\)$|^\s+[\d.]+\s+[\d.]+\s+[v^] \S+ \(in\)", line) and not started:
            data = []
        if started or "/CLK (" in line or "(in)" in line:
            started = True
            data.append(line)
    lines += [line.rstrip() for line in data[-40:]]
    lines.append("")
output.write_text("\n".join(lines) + "\n")
print(f"path_excerpts: wrote {output} from {len(reports)} reports")
