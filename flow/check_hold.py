#!/usr/bin/env python3
# Hold check of a routed design

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

# Timing-database cell for each placed cell type
DATABASE_CELLS = {
    "TRELLIS_FF": ["SLOGICB"],
    "TRELLIS_COMB": ["SDPRAME"],
    "DP16KD": ["DP16KD:"],
    "IOLOGIC": ["IOLOGIC:"],
    "SIOLOGIC": ["IOLOGIC:"],
}

# Placed port name to timing-database pin name
PORT_ALIASES = {("TRELLIS_FF", "DI"): "DI0", ("TRELLIS_FF", "M"): "M0"}


def database_path(explicit):
    if explicit:
        return explicit
    for prefix in ("/usr/local/share/trellis", "/usr/share/trellis"):
        path = os.path.join(prefix, "database/ECP5/timing/speed_8/cells.json")
        if os.path.exists(path):
            return path
    for path in glob.glob(os.path.join(os.environ.get("TRELLIS_DB", ""), "ECP5/timing/speed_8/cells.json")):
        return path
    return None


def load_holds(path):
    # Largest hold of each pin over every mode of the cell, in ns
    with open(path) as handle:
        cells = json.load(handle)
    holds = defaultdict(dict)
    for name, entries in cells.items():
        for entry in entries:
            if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                continue
            for placed, prefixes in DATABASE_CELLS.items():
                if any(name == prefix or (prefix.endswith(":") and name.startswith(prefix)) for prefix in prefixes):
                    pin = entry["pin"]
                    holds[placed][pin] = max(holds[placed].get(pin, 0.0), max(entry["hold"]) / 1000.0)
    return holds


def hold_of(holds, cell_type, port):
    table = holds.get(cell_type)
    if not table:
        return None
    pin = PORT_ALIASES.get((cell_type, port), port)
    if pin in table:
        return table[pin]
    return max(table.values())


def main():
    parser = argparse.ArgumentParser(description="Check hold at every same-clock endpoint of a routed design")
    parser.add_argument("folder", help="place and route folder with report.json and routed.json")
    parser.add_argument("--skew", type=float, default=0.3, help="clock skew allowance in ns (assumed)")
    parser.add_argument("--database", help="Trellis timing database cells.json of speed grade 8")
    args = parser.parse_args()

    report_path = os.path.join(args.folder, "report.json")
    routed_path = os.path.join(args.folder, "routed.json")
    path = database_path(args.database)
    for needed in (report_path, routed_path, path):
        if not needed or not os.path.exists(needed):
            print(f"hold: FAIL, cannot read {needed or 'the Trellis timing database'}")
            return 2
    holds = load_holds(path)
    if "TRELLIS_FF" not in holds:
        print(f"hold: FAIL, no flip-flop hold figures in {path}")
        return 2

    with open(routed_path) as handle:
        modules = json.load(handle)["modules"]
    cell_types = {name: cell["type"] for module in modules.values() for name, cell in module["cells"].items()}
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        print("hold: FAIL, report.json has no detailed net timings (run nextpnr with --detailed-timing-report)")
        return 2

    # Walk every endpoint launched and captured on the same clock edge
    worst = {}
    worst_site = {}
    checked = 0
    failed = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"]:
                continue
            cell_type = cell_types.get(endpoint["cell"])
            hold = hold_of(holds, cell_type, endpoint["port"])
            if hold is None:
                print(f"hold: FAIL, no hold figure for {cell_type} port {endpoint['port']} ({endpoint['cell']})")
                return 2
            earliest = endpoint["delay"][0]
            slack = earliest - hold - args.skew
            checked += 1
            if slack < 0:
                failed += 1
            clock = re.sub(r"^posedge |^negedge |\$glbnet\$|\$TRELLIS_IO_IN", "", endpoint["event"])
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, earliest, hold, f"{endpoint['cell']}.{endpoint['port']}")
            site = "I/O cells" if cell_type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO") else "fabric"
            if site not in worst_site or slack < worst_site[site][0]:
                worst_site[site] = (slack, earliest, hold, f"{endpoint['cell']}.{endpoint['port']}")

    if checked == 0:
        print("hold: FAIL, no same-clock endpoint found")
        return 2
    for clock, (slack, earliest, hold, where) in sorted(worst.items()):
        verdict = "ok" if slack >= 0 else "FAIL"
        print(f"hold: {clock:12s} worst slack {slack:6.3f} ns (earliest arrival {earliest:.3f}, hold {hold:.3f}, "
              f"skew {args.skew:.3f}) at {where} {verdict}")
    for site, (slack, earliest, hold, where) in sorted(worst_site.items()):
        print(f"hold: worst slack in the {site} {slack:.3f} ns (earliest arrival {earliest:.3f}, hold {hold:.3f}) "
              f"at {where}")
    print(f"hold: {checked - failed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
