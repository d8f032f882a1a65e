#!/usr/bin/env python3
# Case results table from run logs

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write an RST table of top-level case results from run logs")
parser.add_argument("logs", help="the log folder of a make ci or make full run")
parser.add_argument("cases", nargs="+", help="case lists, one case and its plusargs a line")
args = parser.parse_args()

logs = Path(args.logs)
failed = 0


# Name the log that run_list.sh or make top-tests wrote for a case line
def log_names(line):
    words = line.split()
    name = words[0]
    suffix = re.sub(r"[^a-zA-Z0-9]", "_", " ".join(words[1:])).lower().strip("_")
    base = f"{name}-{suffix}" if suffix else name
    return [logs / f"top-{base}.log", logs / f"case-{base}.log"]


# Read one case log
def read_case(line):
    global failed
    for path in log_names(line):
        if path.is_file():
            break
    else:
        print(f"case table: no log for '{line}'", file=sys.stderr)
        failed += 1
        return [line, "no log", "", "", ""]
    text = path.read_text(errors="replace")
    result = "pass" if re.search(r"^run: \S+ PASSED on", text, re.M) else "fail"
    latency = re.search(r"PASS latency: worst (\d+) ps \(port 0[^)]*\), (\d+) ps \(port 2", text)
    if latency:
        latency_text = f"{int(latency.group(1)) / 1e6:.2f} / {int(latency.group(2)) / 1e6:.2f}"
    else:
        latency_text = "-"
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if summary:
        passed, failures = (int(value) for value in summary[-1])
        check = f"{passed:,} passed" + (f", {failures:,} failed" if failures else "")
    else:
        check = "no summary line"
        result = "fail"
    meets = re.search(r"^check: (\d+) refills found .* and (\d+) packet operations", text, re.M)
    meet_text = f"{meets.group(1)} / {meets.group(2)}" if meets else "-"
    return [line, result, latency_text, check, meet_text]


rows = []
for list_path in args.cases:
    for line in Path(list_path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(read_case(line))

# Print the table
header = ["Case", "Result", "Worst latency, port 0 / port 2 (us)", "Model check", "Stale refill / packet reads"]
print(".. list-table::")
print("   :header-rows: 1")
print()
for row in [header] + rows:
    for index, cell in enumerate(row):
        if index == 0 and row is not header:
            cell = f"``{cell}``"
        print(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
sys.exit(1 if failed else 0)
