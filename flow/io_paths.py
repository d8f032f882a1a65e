#!/usr/bin/env python3
# Routed paths at the I/O cells

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

LPF = "constraints/mastiff.lpf"

# Pin pattern, I/O cell part, its ports, and whether the path ends at them ("in") or starts there ("out")
GROUPS = [
    ("trie SRAM request to output registers", r"trie_sram_(addr\[\d+\]|ce_n|we_n|dq\[\d+\])", "logic",
     ("TXDATA0",), "in"),
    ("meter SRAM request to output registers", r"meter_sram_(addr\[\d+\]|ce_n|we_n|dq\[\d+\])", "logic",
     ("TXDATA0",), "in"),
    ("trie SRAM write enable to tristate registers", r"trie_sram_dq\[\d+\]", "logic", ("TSDATA0",), "in"),
    ("meter SRAM write enable to tristate registers", r"meter_sram_dq\[\d+\]", "logic", ("TSDATA0",), "in"),
    ("trie SRAM capture registers to rd_data", r"trie_sram_dq\[\d+\]", "logic", ("INFF",), "out"),
    ("meter SRAM capture registers to rd_data", r"meter_sram_dq\[\d+\]", "logic", ("INFF",), "out"),
    ("quad-SPI output enable to pad tristates", r"qspi_io\[\d+\]", "pad", ("T",), "in"),
    ("quad-SPI read data and enable to output registers", r"qspi_io\[\d+\]", "logic", ("TXDATA0", "CE"), "in"),
    ("RGMII receive IDDRX1F outputs to fabric registers", r"rgmii_(rxd|rx_ctl)\[\d+\]", "logic",
     ("RXDATA0", "RXDATA1"), "out"),
    ("RGMII transmit fabric to ODDRX1F inputs", r"rgmii_(txd|tx_ctl)\[\d+\]", "logic", ("TXDATA0", "TXDATA1"), "in"),
]

LOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
PAD_LINKS = ("IOLDO", "IOLTO", "O")
LOGIC_LINKS = ("IOLDO", "IOLTO", "PADDI", "DI")


class InputError(Exception):
    pass


def load_json(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("cannot parse %s: %s" % (path, error))


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    pins = re.findall(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE', text, re.MULTILINE)
    if not pins:
        raise InputError("%s locates no pins" % path)
    return pins


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event or "")


def short_clock(event):
    return re.sub(r"\$glbnet\$|\$TRELLIS_IO_IN", "", clock_name(event))


def arrival(endpoint, where):
    # Every figure must be a pair of finite delays, earliest first
    delay = endpoint.get("delay") if isinstance(endpoint, dict) else None
    if (not isinstance(delay, list) or len(delay) != 2
            or not all(isinstance(value, (int, float)) and math.isfinite(value) for value in delay)
            or not 0.0 <= delay[0] <= delay[1] < 1000.0):
        raise InputError("%s: unparsed delay %r" % (where, delay))
    return delay[0], delay[1]


class Design:
    def __init__(self, folder):
        if not os.path.isdir(folder):
            raise InputError("seed folder %s is missing" % folder)
        report = load_json(os.path.join(folder, "report.json"))
        routed = load_json(os.path.join(folder, "routed.json"))

        # Check the report sections
        if not isinstance(report, dict):
            raise InputError("%s/report.json is not a nextpnr report" % folder)
        for section, kind in (("detailed_net_timings", list), ("fmax", dict)):
            if not isinstance(report.get(section), kind) or not report[section]:
                raise InputError("%s/report.json has no %s section (run nextpnr with --detailed-timing-report)"
                                 % (folder, section))
        self.periods = {}
        for clock, figures in report["fmax"].items():
            target = figures.get("constraint") if isinstance(figures, dict) else None
            if not isinstance(target, (int, float)) or not target > 0:
                raise InputError("%s/report.json: unparsed clock target of %s" % (folder, clock))
            self.periods[clock] = 1000.0 / target

        # Index the timed connections by driver and by endpoint
        self.by_driver = defaultdict(list)
        self.by_endpoint = defaultdict(list)
        for net in report["detailed_net_timings"]:
            if not isinstance(net, dict) or not isinstance(net.get("endpoints"), list):
                raise InputError("%s/report.json: unparsed net entry %r" % (folder, net))
            for endpoint in net["endpoints"]:
                where = "%s/report.json net %s" % (folder, net.get("net"))
                early, late = arrival(endpoint, where)
                entry = (net.get("driver"), net.get("port"), net.get("event"), endpoint.get("cell"),
                         endpoint.get("port"), early, late)
                self.by_driver[(entry[0], entry[1])].append(entry)
                self.by_endpoint[(entry[3], entry[4])].append(entry)

        # Find the top module
        modules = routed.get("modules") if isinstance(routed, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise InputError("%s/routed.json has no modules" % folder)
        tops = [candidate for candidate in modules.values() if candidate.get("attributes", {}).get("top")]
        module = tops[0] if tops else next(iter(modules.values()))
        self.cells = module.get("cells", {})

        # Name each pad net after its top-level port bit
        port_of_bit = {}
        for name, net in module.get("netnames", {}).items():
            if "." in name or "$" in name:
                continue
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    port_of_bit[bit] = "%s[%d]" % (name, index) if len(bits) > 1 else name

        # Index the sinks of every net bit
        self.sinks = defaultdict(list)
        logic_of_bit = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, int) and directions.get(port) != "output":
                        self.sinks[bit].append((name, port))
            if cell.get("type") in LOGIC_TYPES:
                for port in LOGIC_LINKS:
                    for bit in cell.get("connections", {}).get(port, []):
                        logic_of_bit.setdefault(bit, name)

        # Pair each pin with its pad and its I/O logic
        self.pad_of_pin = {}
        self.logic_of_pin = {}
        for name, cell in self.cells.items():
            if cell.get("type") != "TRELLIS_IO":
                continue
            pin = port_of_bit.get((cell.get("connections", {}).get("B") or [None])[0])
            if pin is None:
                continue
            self.pad_of_pin[pin] = name
            for link in PAD_LINKS:
                for bit in cell.get("connections", {}).get(link, []):
                    if bit in logic_of_bit:
                        self.logic_of_pin.setdefault(pin, logic_of_bit[bit])

    def connected(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bool(bits) and isinstance(bits[0], int)

    def paths_in(self, cell, port):
        return self.by_endpoint.get((cell, port), [])

    def paths_out(self, cell, port):
        # Take the registers fed directly and those behind one LUT
        entries = list(self.by_driver.get((cell, port), []))
        bit = self.cells[cell]["connections"][port][0]
        for sink, sink_port in self.sinks.get(bit, []):
            if self.cells[sink].get("type") == "TRELLIS_COMB" and sink_port in ("A", "B", "C", "D"):
                entries += self.by_driver.get((sink, "F"), [])
        return entries


def measure(design, pins, group):
    label, pattern, part, ports, direction = group
    chosen = [pin for pin in pins if re.fullmatch(pattern, pin)]
    if not chosen:
        raise InputError("%s: no pin of the constraints matches %s" % (label, pattern))

    # Collect every connection of every pin, and fail on a missing one
    entries = []
    for pin in chosen:
        table = design.logic_of_pin if part == "logic" else design.pad_of_pin
        cell = table.get(pin)
        if cell is None:
            raise InputError("%s: pin %s has no %s cell in the routed design" % (label, pin,
                             "I/O logic" if part == "logic" else "pad"))
        used = [port for port in ports if design.connected(cell, port)]
        if not used:
            raise InputError("%s: %s has none of the ports %s connected" % (label, cell, ", ".join(ports)))
        for port in used:
            found = design.paths_in(cell, port) if direction == "in" else design.paths_out(cell, port)
            if not found:
                raise InputError("%s: no timed connection at %s.%s in the report" % (label, cell, port))
            entries += found

    # Keep the worst of the launch clocks at each endpoint
    worst = {}
    for driver, driver_port, event, cell, port, early, late in entries:
        key = (driver, cell, port)
        if key in worst:
            early, late = min(early, worst[key][1]), max(late, worst[key][2])
        worst[key] = (event, early, late)
    events = sorted({event for event, _, _ in worst.values()})
    periods = [design.periods.get(clock_name(event)) for event in events]
    period = min(value for value in periods if value) if any(periods) else None
    drivers = sorted({key[0] for key in worst})
    return {
        "pins": len(chosen),
        "connections": len(worst),
        "early": min(value[1] for value in worst.values()),
        "late": max(value[2] for value in worst.values()),
        "clocks": ", ".join(sorted({short_clock(event) for event in events})),
        "period": period,
        "drivers": drivers,
    }


def describe(label, figures):
    text = "%-52s %3d pins %4d connections  %5.2f to %5.2f ns" % (
        label, figures["pins"], figures["connections"], figures["early"], figures["late"])
    if figures["period"]:
        text += "  %s %.2f ns, margin %.2f ns" % (figures["clocks"], figures["period"],
                                                  figures["period"] - figures["late"])
    return text


def main():
    parser = argparse.ArgumentParser(description="Routed arrival times at the I/O cells of one or more seeds")
    parser.add_argument("folders", nargs="+", help="place and route folders with report.json and routed.json")
    parser.add_argument("--lpf", default=LPF, help="constraints that list the pins")
    args = parser.parse_args()

    try:
        pins = read_pins(args.lpf)
        results = {}
        for folder in args.folders:
            print("io_paths: reading %s" % folder, flush=True)
            design = Design(folder)
            results[folder] = [(group[0], measure(design, pins, group)) for group in GROUPS]

            # The output enable budget assumes one flip-flop with no LUT before the pads
            enable = dict(results[folder])["quad-SPI output enable to pad tristates"]
            types = [design.cells.get(name, {}).get("type") for name in enable["drivers"]]
            if types != ["TRELLIS_FF"]:
                raise InputError("quad-SPI pad tristates driven by %s, expected one flip-flop"
                                 % ", ".join("%s (%s)" % item for item in zip(enable["drivers"], types)))

            for label, figures in results[folder]:
                print("io_paths: %s  %s" % (os.path.basename(os.path.normpath(folder)), describe(label, figures)))
    except InputError as error:
        print("io_paths: FAIL, %s" % error)
        return 1

    # Sum up over the seeds
    if len(args.folders) > 1:
        for index, group in enumerate(GROUPS):
            figures = [results[folder][index][1] for folder in args.folders]
            lates = [figure["late"] for figure in figures]
            print("io_paths: all seeds  %-52s %5.2f to %5.2f ns, latest %5.2f to %5.2f ns per seed" % (
                group[0], min(f["early"] for f in figures), max(lates), min(lates), max(lates)))
    print("io_paths: PASS, %d seeds, %d path groups each" % (len(args.folders), len(GROUPS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
