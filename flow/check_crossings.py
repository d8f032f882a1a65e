#!/usr/bin/env python3
"""Clock crossing check"""

import argparse
import json
import re
import sys
from collections import defaultdict

LIST = "constraints/crossings.tsv"
BAD_LIST = "tests/cases/crossings_bad.tsv"
NETLIST = "build/synth/mastiff_top.json"

COLUMNS = ["source_clock", "destination_clock", "kind", "source", "destination", "synchronizer", "bound"]
SYNC_KINDS = {"gray", "toggle", "level"}
KINDS = SYNC_KINDS | {"reset", "held", "sampled", "memory"}

FF_INPUTS = ("DI", "M", "CE", "LSR")
LUTRAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
LUTRAM_READ = ("A", "B", "C", "D")
IOLOGIC_OUTPUTS = ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5", "RXDATA6", "INFF")
IOLOGIC_PAD_PORTS = ("IOLDO", "IOLTO", "INDD", "PADDI", "DI", "IOLDOI", "CLK", "ECLK")
EBR_CONTROLS = ("CE", "WE", "OCE", "RST")
AUTONAME = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_IO|CCU2C|DPR16X4|DP16KD)_|\$")


class InputError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("cannot read the %s %s: %s" % (what, path, error))


def top_module(design, path):
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise InputError("%s has no modules" % path)
    for module in modules.values():
        if module.get("attributes", {}).get("top"):
            return module
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise InputError("%s has no top module" % path)


def clean_clock(name):
    if name.startswith("posedge "):
        name = name[len("posedge "):]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def memory_name(cell_name):
    match = re.match(r"^(.*?)\.\d+\.\d+(\$.*)?$", cell_name)
    return match.group(1) if match else cell_name


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


class Routed:
    """Registers, memories and the logic between them in the routed netlist"""

    def __init__(self, module):
        self.cells = module.get("cells")
        if not isinstance(self.cells, dict) or not self.cells:
            raise InputError("the routed netlist has no cells")
        self.net_names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.net_names[bit].append(name)

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.domain_cache = {}
        self.clock_cache = {}

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def ff_clock(self, cell):
        clock = self.clock_of(cell, "CLK")
        inverted = self.cells[cell].get("parameters", {}).get("CLKMUX") == "INV"
        return clock + " falling" if clock and inverted else clock

    def is_lutram(self, cell):
        cell = self.cells[cell]
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    def clock_of(self, cell, port):
        """Root net of a clock pin, followed back through the global buffers"""
        bit = self.bit(cell, port)
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        root = bit
        seen = set()
        while root is not None and root not in seen:
            seen.add(root)
            source = self.driver.get(root)
            if source is None or self.cells[source[0]]["type"] != "DCCA":
                break
            root = self.bit(source[0], "CLKI")
        names = sorted(self.net_names.get(root, []), key=lambda n: (len(n), n)) if root is not None else []
        clock = clean_clock(names[0]) if names else None
        self.clock_cache[bit] = clock
        return clock

    def endpoints(self):
        """Every register and memory input with its capture clock"""
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            directions = cell.get("port_directions", {})
            if kind == "TRELLIS_FF":
                clock = self.ff_clock(name)
                for port in FF_INPUTS:
                    if port in connections:
                        yield name, port, clock
            elif self.is_lutram(name):
                clock = self.clock_of(name, "WCK")
                for port in LUTRAM_WRITE:
                    if port in connections:
                        yield name, port, clock
            elif kind == "DP16KD":
                for port in connections:
                    side = self.ebr_side(port)
                    if side and directions.get(port) == "input":
                        yield name, port, self.clock_of(name, "CLK" + side)
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                clock = self.clock_of(name, "CLK")
                for port in connections:
                    if directions.get(port) == "input" and port not in IOLOGIC_PAD_PORTS:
                        yield name, port, clock

    @staticmethod
    def ebr_side(port):
        match = re.match(r"^(AD|DI|CS)([AB])\d+$", port)
        if match:
            return match.group(2)
        match = re.match(r"^(%s)([AB])$" % "|".join(EBR_CONTROLS), port)
        return match.group(2) if match else None

    def start_of(self, bit):
        """Kind and clock of the element driving a bit, or None for logic"""
        source = self.driver.get(bit)
        if source is None:
            return ("constant", None)
        name, port = source
        kind = self.cells[name]["type"]
        if kind == "TRELLIS_FF":
            return ("register", self.ff_clock(name))
        if self.is_lutram(name):
            return ("lutram", self.clock_of(name, "WCK"))
        if kind == "DP16KD":
            return ("ebr", self.clock_of(name, "CLK" + port[2]))
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return ("register", self.clock_of(name, "CLK")) if port in IOLOGIC_OUTPUTS else ("pin", None)
        if kind == "TRELLIS_IO":
            return ("pin", None)
        if kind == "EHXPLLL":
            return ("async", "async") if port == "LOCK" else ("clock", None)
        if kind in ("OSCG", "DCCA"):
            return ("clock", None)
        return None

    def fanin(self, bit):
        """Input bits of the logic cell that drives a bit"""
        name, port = self.driver[bit]
        cell = self.cells[name]
        if self.is_lutram(name):
            ports = LUTRAM_READ
        else:
            ports = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
        result = []
        for input_port in ports:
            for input_bit in cell.get("connections", {}).get(input_port, []):
                if isinstance(input_bit, int):
                    result.append(input_bit)
        return result

    def domains(self, bit):
        """Clocks of every start point behind a bit"""
        cache = self.domain_cache
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if cache.get(current) is not None:
                continue
            start = self.start_of(current)
            if start is not None and start[0] != "lutram":
                cache[current] = frozenset([start[1]]) if start[1] else frozenset()
                continue
            inputs = self.fanin(current)
            if not expanded:
                # Mark the bit as open while its inputs are resolved, so that a loop ends
                cache[current] = None
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in cache)
                continue
            result = {start[1]} if start else set()
            for input_bit in inputs:
                result |= cache.get(input_bit) or frozenset()
            cache[current] = frozenset(result)
        return cache[bit]

    def starts(self, bit):
        """Start points behind a bit, each with its kind, clock and the logic cells on the way"""
        found = {}
        best_depth = {}
        stack = [(bit, 0)]
        while stack:
            current, depth = stack.pop()
            if current in best_depth and best_depth[current] <= depth:
                continue
            best_depth[current] = depth
            start = self.start_of(current)
            if start is not None:
                kind, clock = start
                if kind in ("register", "lutram", "ebr", "async"):
                    key = self.driver[current]
                    if key not in found or found[key][2] > depth:
                        found[key] = (kind, clock, depth)
                if kind != "lutram":
                    continue
            for input_bit in self.fanin(current):
                stack.append((input_bit, depth + 1))
        return found

    def feeds_only_registers(self, cell, clock):
        """True when a flip-flop output goes straight to data inputs of flip-flops on one clock"""
        bit = self.bit(cell, "Q")
        sinks = self.sinks.get(bit, []) if bit is not None else []
        if not sinks:
            return False
        for name, port in sinks:
            if self.cells[name]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
                return False
            if self.ff_clock(name) != clock:
                return False
        return True


class Names:
    """RTL names of register outputs, from the synthesized netlist"""

    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.aliases = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            declared = "hdlname" in net.get("attributes", {}) or ("." not in name and not AUTONAME.search(name))
            if not declared:
                continue
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.aliases[bit].append(name if len(bits) == 1 else "%s[%d]" % (name, index))

    def port_names(self, cell, port):
        bits = self.cells.get(cell, {}).get("connections", {}).get(port, [])
        return self.aliases.get(bits[0], []) if bits and isinstance(bits[0], int) else []

    def of(self, cell):
        """Names of a flip-flop, best first, then its source line and cell name

        A flip-flop whose output synthesis left without a declared name, such as one stored inverted, is
        named after its data input.
        """
        found = self.port_names(cell, "Q")
        if not found:
            found = self.port_names(cell, "DI") or self.port_names(cell, "M")
        found = sorted(found, key=lambda n: (not cell.startswith(strip_index(n) + "_"), -n.count("."), n))
        source = self.cells.get(cell, {}).get("attributes", {}).get("src", "").split("|")[0]
        if source:
            found.append(re.sub(r"\.\d+(-.*)?$", "", source))
        return found + [cell]


class Report:
    """Arrival times at register inputs and the clock periods from the nextpnr report"""

    def __init__(self, report, path):
        if not isinstance(report, dict) or "fmax" not in report:
            raise InputError("%s is not a nextpnr report" % path)
        if "detailed_net_timings" not in report:
            raise InputError("%s has no detailed net timings (run nextpnr with --detailed-timing-report)" % path)
        self.period = {}
        for clock, figures in report["fmax"].items():
            self.period[clean_clock(clock)] = 1000.0 / float(figures["constraint"])
        self.arrival = defaultdict(list)
        for net in report["detailed_net_timings"]:
            for endpoint in net.get("endpoints", []):
                key = (endpoint["cell"], endpoint["port"])
                self.arrival[key].append((clean_clock(endpoint["event"]), float(endpoint["delay"][1])))
        setups = [step["delay"] for path in report.get("critical_paths", []) for step in path.get("path", [])
                  if step.get("type") == "setup"]
        if not setups:
            raise InputError("%s has no setup figures in its critical paths" % path)
        self.setup = max(setups)

    def worst_arrival(self, cell, port, clock):
        figures = [delay for event, delay in self.arrival.get((cell, port), []) if event == clock]
        return max(figures) if figures else None


class Row:
    def __init__(self, number, fields):
        self.number = number
        self.fields = fields
        for column, value in zip(COLUMNS, fields):
            setattr(self, column, value)
        self.text = "\t".join(fields)

    def label(self):
        return "row %d %s %s -> %s %s" % (self.number, self.kind, self.source_clock, self.destination_clock,
                                          self.destination)


def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read the crossing list %s: %s" % (path, error))
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            if fields != COLUMNS:
                raise InputError("%s:%d: the header must be the columns %s" % (path, number, " ".join(COLUMNS)))
            header = fields
            continue
        if len(fields) != len(COLUMNS) or not all(fields):
            raise InputError("%s:%d: %d fields where %d are needed" % (path, number, len(fields), len(COLUMNS)))
        row = Row(number, fields)
        if row.kind not in KINDS:
            raise InputError("%s:%d: unknown kind %s" % (path, number, row.kind))
        if row.bound != "-":
            evaluate(row.bound, 1.0, 1.0, path, number)
        rows.append(row)
    if header is None or not rows:
        raise InputError("%s has no crossings" % path)
    return rows


def evaluate(expression, source, destination, path="", number=0):
    if not re.fullmatch(r"[0-9.+\-*/() ]*(?:(?:src|dst|min)[0-9.+\-*/() ]*)*", expression):
        raise InputError("%s:%d: bad bound %s" % (path, number, expression))
    values = {"src": source, "dst": destination, "min": min(source, destination)}
    try:
        return float(eval(expression, {"__builtins__": {}}, values))
    except Exception as error:
        raise InputError("%s:%d: bad bound %s: %s" % (path, number, expression, error))


class Edge:
    """One register input reached from one foreign clock"""

    def __init__(self, cell, port, source_clock, destination_clock, names, sources, local_starts):
        self.cell = cell
        self.port = port
        self.source_clock = source_clock
        self.destination_clock = destination_clock
        self.names = names
        self.sources = sources
        self.local_starts = local_starts
        self.display = names[0] if names else cell

    def key(self):
        return (self.source_clock, self.destination_clock, strip_index(self.display))


def find_crossings(routed, names):
    edges = []
    for cell, port, clock in routed.endpoints():
        bit = routed.bit(cell, port)
        if bit is None or clock is None:
            continue
        foreign = routed.domains(bit) - {clock}
        if not foreign:
            continue
        starts = routed.starts(bit)
        local = sum(1 for kind, start_clock, _ in starts.values() if start_clock == clock)
        if routed.cells[cell]["type"] == "TRELLIS_FF":
            destination = names.of(cell) or [cell]
        else:
            destination = [memory_name(cell)]
        for source_clock in sorted(foreign):
            sources = []
            for (start_cell, start_port), (kind, start_clock, depth) in sorted(starts.items()):
                if start_clock != source_clock:
                    continue
                if kind in ("lutram", "ebr"):
                    source_names = [memory_name(start_cell)]
                elif routed.cells[start_cell]["type"] == "TRELLIS_FF":
                    source_names = names.of(start_cell) or [start_cell]
                else:
                    source_names = ["%s.%s" % (start_cell, start_port)]
                sources.append((source_names, kind, depth))
            edges.append(Edge(cell, port, source_clock, clock, destination, sources, local))

    # Dual-clock block RAMs cross inside the memory, with no fabric path to trace
    for cell, content in routed.cells.items():
        if content["type"] != "DP16KD":
            continue
        connections = content.get("connections", {})
        writes = [side for side in "AB" if routed.bit(cell, "WE" + side) is not None]
        reads = [side for side in "AB"
                 if any(routed.sinks.get(bit) for port, bits in connections.items()
                        if port.startswith("DO" + side) for bit in bits if isinstance(bit, int))]
        for write in writes:
            for read in reads:
                write_clock = routed.clock_of(cell, "CLK" + write)
                read_clock = routed.clock_of(cell, "CLK" + read)
                if write_clock and read_clock and write_clock != read_clock:
                    edges.append(Edge(cell, "CLK" + read, write_clock, read_clock, [memory_name(cell)],
                                      [([memory_name(cell)], "ebr", 0)], 0))
    return edges


def matches(names, patterns):
    """True when a name matches one of the patterns, where only * is a wildcard"""
    for pattern in patterns.split("|"):
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
        if any(expression.match(strip_index(name)) for name in names):
            return True
    return False


def serves(row, edge):
    if row.source_clock != edge.source_clock or row.destination_clock != edge.destination_clock:
        return False
    if not matches(edge.names, row.destination):
        return False
    return all(matches(names, row.source) for names, _, _ in edge.sources)


def check_list(rows):
    """Rows whose synchronizer does not fit their kind"""
    problems = []
    synchronizers = {row.synchronizer for row in rows if row.kind in SYNC_KINDS}
    for row in rows:
        if row.kind in ("held", "memory") and row.synchronizer not in synchronizers:
            problems.append("row %d: synchronizer %s is not listed as a synchronizer" % (row.number,
                                                                                        row.synchronizer))
        inside = all(pattern.startswith(row.synchronizer + ".") for pattern in row.destination.split("|"))
        if row.kind in SYNC_KINDS | {"reset"} and not inside:
            problems.append("row %d: destination is not inside synchronizer %s" % (row.number, row.synchronizer))
    return problems


def check_structure(row, edge, routed):
    problems = []
    memory = [names[0] for names, kind, _ in edge.sources if kind in ("lutram", "ebr")]
    if bool(memory) != (row.kind == "memory"):
        problems.append("%s reads %s on a %s row" % (edge.display, memory[0] if memory else "registers", row.kind))
    if row.kind in SYNC_KINDS:
        if edge.port not in ("DI", "M"):
            problems.append("%s enters %s through %s" % (edge.source_clock, edge.display, edge.port))
        if len(edge.sources) != 1 or edge.local_starts:
            problems.append("%s has %d foreign and %d local sources" % (
                edge.display, len(edge.sources), edge.local_starts))
        elif edge.sources[0][2]:
            problems.append("%s has %d logic cells before it" % (edge.display, edge.sources[0][2]))
        if not routed.feeds_only_registers(edge.cell, edge.destination_clock):
            problems.append("%s drives logic, not only a second stage" % edge.display)
    if row.kind == "reset":
        mode = routed.cells[edge.cell].get("parameters", {}).get("SRMODE")
        if edge.port != "LSR" or mode != "ASYNC":
            problems.append("%s takes the reset through %s in %s mode" % (edge.display, edge.port, mode))
    return problems


def check_delay(row, group, report):
    """Worst routed delay of a row against its bound, as text and problems"""
    if report is None:
        return "delay not checked", []
    problems = []
    worst = None
    behind_memory = 0
    for edge in group:
        if any(kind in ("lutram", "ebr", "async") for _, kind, _ in edge.sources):
            behind_memory += 1
            continue
        delay = report.worst_arrival(edge.cell, edge.port, edge.destination_clock)
        if delay is not None:
            worst = delay if worst is None else max(worst, delay)
        elif row.bound != "-":
            problems.append("no routed delay for %s.%s" % (edge.cell, edge.port))

    figure = "%.2f ns" % worst if worst is not None else "no routed figure"
    if row.bound != "-":
        periods = [report.period.get(row.source_clock), report.period.get(row.destination_clock)]
        if None in periods:
            problems.append("no clock constraint for %s or %s" % (row.source_clock, row.destination_clock))
        else:
            bound = evaluate(row.bound, periods[0], periods[1]) - report.setup
            figure += ", bound %.2f ns" % bound
            if worst is not None and worst > bound:
                problems.append("routed delay %.2f ns exceeds the bound of %.2f ns" % (worst, bound))
    if behind_memory:
        figure += ", %d inputs checked structurally only" % behind_memory
    return figure, problems


def check(rows, edges, routed, report, verbose=True):
    """Compare the crossings found with a list; returns the failures and the number of passes"""
    passed = 0
    failures = [("list", None, text) for text in check_list(rows)]

    def say(status, text):
        if verbose:
            print("  %-4s %s" % (status, text))

    for _, _, text in failures:
        say("FAIL", text)

    # Give every edge its rows. Synthesis merges identical synchronizers, so one edge can serve two rows.
    by_row = defaultdict(list)
    unlisted = defaultdict(list)
    for edge in edges:
        found = [row for row in rows if serves(row, edge)]
        for row in found:
            by_row[row.number].append(edge)
        if not found:
            unlisted[edge.key()].append(edge)

    for key, group in sorted(unlisted.items()):
        sources = sorted({names[0] for edge in group for names, _, _ in edge.sources})
        text = "unlisted %s -> %s %s (%d inputs) from %s" % (
            key[0], key[1], key[2], len(group), ", ".join(sources[:3]) + (" ..." if len(sources) > 3 else ""))
        failures.append(("unlisted", key, text))
        say("FAIL", text)

    for row in rows:
        group = by_row.get(row.number, [])
        problems = [] if group else ["no such crossing in the design"]
        for edge in group:
            problems += check_structure(row, edge, routed)
        figure, delay_problems = check_delay(row, group, report)
        problems = sorted(set(problems + delay_problems))
        text = "%s, %d inputs, %s" % (row.label(), len(group), figure)
        if problems:
            failures.append(("row", row.number, text + ": " + "; ".join(problems)))
            say("FAIL", text + ": " + "; ".join(problems))
        else:
            passed += 1
            say("PASS", text)
    return failures, passed


def main():
    parser = argparse.ArgumentParser(description="Check the clock crossings of a routed design against the list.")
    parser.add_argument("folder", help="place and route folder with routed.json and report.json")
    parser.add_argument("--list", default=None, help="crossing list to check (default %s)" % LIST)
    parser.add_argument("--bad-list", default=BAD_LIST,
                        help="list with one crossing removed, which must fail (checked with the default list)")
    parser.add_argument("--netlist", default=NETLIST, help="synthesized netlist, for the RTL names")
    parser.add_argument("--design", default=None, help="netlist to trace (default FOLDER/routed.json)")
    parser.add_argument("--no-timing", action="store_true",
                        help="check the structure only, for a packed design without a timing report")
    args = parser.parse_args()

    try:
        routed_path = args.design or args.folder.rstrip("/") + "/routed.json"
        report_path = args.folder.rstrip("/") + "/report.json"
        print("check_crossings: reading %s" % routed_path)
        routed = Routed(top_module(load_json(routed_path, "routed design"), routed_path))
        report = None
        if args.no_timing:
            print("check_crossings: routed delays are not checked (--no-timing)")
        else:
            print("check_crossings: reading %s" % report_path)
            report = Report(load_json(report_path, "timing report"), report_path)
        print("check_crossings: reading names from %s" % args.netlist)
        names = Names(top_module(load_json(args.netlist, "synthesized netlist"), args.netlist))
        # Check that the names belong to this design
        stale = [cell for cell, content in routed.cells.items()
                 if content["type"] == "TRELLIS_FF" and content.get("attributes", {}).get("src")
                 != names.cells.get(cell, {}).get("attributes", {}).get("src")]
        if stale:
            raise InputError("%d flip-flops, such as %s, differ between %s and %s, so the design was not built "
                             "from that netlist" % (len(stale), stale[0], routed_path, args.netlist))

        print("check_crossings: tracing register inputs back to their clocks")
        edges = find_crossings(routed, names)
        groups = {edge.key() for edge in edges}
        print("check_crossings: %d register inputs cross in %d groups" % (len(edges), len(groups)))

        list_path = args.list or LIST
        print("check_crossings: checking against %s" % list_path)
        rows = read_list(list_path)
        failures, passed = check(rows, edges, routed, report)
        failed = len(failures)

        if args.list is None and args.bad_list and args.bad_list != "none":
            print("check_crossings: checking that %s fails" % args.bad_list)
            bad_rows = read_list(args.bad_list)
            if caught(rows, bad_rows, edges, routed, report, failures):
                passed += 1
            else:
                failed += 1
    except InputError as error:
        print("check_crossings: %s" % error)
        print("0 passed, 1 failed")
        return 2
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print("check_crossings: unparsable input (%s: %s)" % (type(error).__name__, error))
        print("0 passed, 1 failed")
        return 2

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def caught(rows, bad_rows, edges, routed, report, real_failures):
    """The bad list must lack exactly one row and fail only on the crossings of that row"""
    texts = [row.text for row in rows]
    bad_texts = [row.text for row in bad_rows]
    removed = [text for text in texts if text not in bad_texts]
    extra = [text for text in bad_texts if text not in texts]
    if len(removed) != 1 or extra:
        print("  FAIL the bad list must be the list with one row removed (%d removed, %d added)" % (
            len(removed), len(extra)))
        return False
    failures, _ = check(bad_rows, edges, routed, report, verbose=False)
    row = rows[texts.index(removed[0])]

    expected = {edge.key() for edge in edges
                if serves(row, edge) and not any(serves(other, edge) for other in bad_rows)}
    known = {text for _, _, text in real_failures}
    unlisted = {key for kind, key, text in failures if kind == "unlisted" and text not in known}
    others = [text for kind, _, text in failures if kind != "unlisted" and text not in known]
    if expected and unlisted == expected and not others:
        print("  PASS the bad list fails on %d unlisted groups, exactly those of the removed %s" % (
            len(unlisted), row.label()))
        return True
    print("  FAIL the bad list gave %d unlisted groups (%d expected) and %d other failures" % (
        len(unlisted), len(expected), len(others)))
    for text in [text for kind, _, text in failures][:5]:
        print("       %s" % text)
    return False


if __name__ == "__main__":
    sys.exit(main())
