#!/usr/bin/env python3
"""Clock domain crossings in a routed run"""

import argparse
import collections
import json
import os
import re
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(SCRIPT_DIR)
DEFAULT_SPEC = os.path.join(ROOT_DIR, "doc", "specification.rst")

TRIPLE = re.compile(r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)")
TARGET = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
DELAY_LINE = re.compile(r"\((INTERCONNECT|IOPATH) (\S+) (\S+) (\([-0-9.:]+\)) (\([-0-9.:]+\))\)$")
CHECK_LINE = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) (\([-0-9.:]+\)) (\([-0-9.:]+\))\)$")
HEADER_LINE = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) [^()]*\)$')

# Clock tree cells, with the input that carries the clock through them
CLOCK_THROUGH = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI"}
CLOCK_CELLS = set(CLOCK_THROUGH) | {"ECLKBRIDGECS", "EHXPLLL"}

# Sources of each domain, as the clock tree's root pin
DOMAIN_ROOTS = [
    (r"u_clocks\.core_pll/CLKOP", "core"),
    (r"u_clocks\.sram_pll/CLKO(P|S)", "SRAM"),
    (r"u_clocks\.egress_pll/CLKOP", "egress"),
    (r"ing_clk\$tr_io/O", "ingress"),
    (r"clk_ref\$tr_io/O", "reference"),
    (r"qspi_sck\$tr_io/O", "QSPI"),
]
DOMAINS = ["ingress", "core", "egress", "SRAM", "reference", "QSPI"]


class ParseError(Exception):
    pass


def unescape(name):
    return local(name.replace("\\", ""))


def local(name):
    """Cell name without the shell's instance prefix, which every crossing has"""
    return name[len("u_shell."):] if name.startswith("u_shell.") else name


def split_pin(text):
    instance, _, pin = unescape(text).rpartition("/")
    return instance, pin


def triple(text, where):
    match = TRIPLE.fullmatch(text)
    if match is None:
        raise ParseError(f"{where}: unparsed delay {text}")
    return float(match[1]) / 1000.0, float(match[3]) / 1000.0


def read_sdf(path):
    """Every cell, interconnect, cell arc and check of the SDF, strictly"""
    cells = {}
    wires = []
    arcs = []
    checks = []
    instance = None
    celltype = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if text in ("", ")"):
                continue
            if text in ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                section = text[1:]
                continue
            if HEADER_LINE.match(text):
                if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                    raise ParseError(f"{where}: timescale other than 1ps: {text}")
                continue
            if text.startswith("(CELLTYPE "):
                match = re.fullmatch(r'\(CELLTYPE "([^"]+)"\)', text)
                if match is None:
                    raise ParseError(f"{where}: unparsed line: {text}")
                celltype = match[1]
                continue
            if text.startswith("(INSTANCE"):
                match = re.fullmatch(r"\(INSTANCE ?(\S*)\)", text)
                if match is None:
                    raise ParseError(f"{where}: unparsed line: {text}")
                instance = unescape(match[1])
                if instance:
                    cells[instance] = celltype
                continue
            match = DELAY_LINE.match(text)
            if match is not None and section == "ABSOLUTE":
                rise = triple(match[4], where)
                fall = triple(match[5], where)
                delay = (min(rise[0], fall[0]), max(rise[1], fall[1]))
                if match[1] == "INTERCONNECT":
                    wires.append((split_pin(match[2]), split_pin(match[3]), delay))
                else:
                    arcs.append(((instance, match[2]), (instance, match[3]), delay))
                continue
            match = CHECK_LINE.match(text)
            if match is not None and section == "TIMINGCHECK":
                triple(match[5], where)
                triple(match[6], where)
                checks.append(((instance, match[2]), (instance, match[4])))
                continue
            raise ParseError(f"{where}: unparsed line: {text}")
    if not wires or not arcs or not checks:
        raise ParseError(f"{path}: no interconnect, cell arcs or checks")
    return cells, wires, arcs, checks


def read_periods(log):
    periods = {}
    with open(log) as handle:
        for name, _, target in TARGET.findall(handle.read()):
            periods[name] = 1000.0 / float(target)
    if not periods:
        raise ParseError(f"{log}: no clock targets")
    return periods


def read_report(path):
    """Clock edge of every endpoint cell in nextpnr's net report"""
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise ParseError(f"{path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    events = {}
    for index, net in enumerate(report["detailed_net_timings"]):
        where = f"{path}: net {index}"
        for key in ("driver", "port", "event", "endpoints"):
            if key not in net:
                raise ParseError(f"{where}: no {key}")
        for endpoint in net["endpoints"]:
            for key in ("cell", "port", "event", "delay"):
                if key not in endpoint:
                    raise ParseError(f"{where}: endpoint without {key}")
            event = endpoint["event"]
            if event == "<async>":
                continue
            match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
            if match is None:
                raise ParseError(f"{where}: unparsed event {event}")
            events[local(endpoint["cell"])] = (match[1], match[2])
    if not events:
        raise ParseError(f"{path}: no clocked endpoints")
    return events


class Design:
    """Timing graph of the routed design, cut at every clock pin"""

    def __init__(self, folder):
        self.folder = folder
        sdf = os.path.join(folder, "routed.sdf")
        log = os.path.join(folder, "nextpnr.log")
        report = os.path.join(folder, "report.json")
        for path in (sdf, log, report):
            if not os.path.isfile(path):
                raise ParseError(f"{path}: missing")
        print(f"crossings: reading {sdf}", flush=True)
        self.cells, wires, arcs, checks = read_sdf(sdf)
        self.clock_periods = read_periods(log)
        self.events = read_report(report)

        # Index the net drivers and sinks
        self.driver = {}
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        for source, sink, delay in wires:
            if sink in self.driver and self.driver[sink] != source:
                raise ParseError(f"{sink[0]}/{sink[1]}: driven by two pins")
            self.driver[sink] = source
            self.fanout[source].append((sink, delay))
            self.fanin[sink].append((source, delay))

        # Find the clock pins, which the checks time against and which launch
        # the outputs of sequential cells
        self.check_clock = {}
        for data, clock in checks:
            if self.check_clock.setdefault(data, clock) != clock:
                raise ParseError(f"{data[0]}/{data[1]}: checked against two clock pins")
        clock_pins = {clock for _, clock in checks}
        self.launch = collections.defaultdict(list)
        for source, sink, delay in arcs:
            if self.cells.get(source[0]) in CLOCK_CELLS:
                continue
            if source in clock_pins or source[1] in ("CLK", "CLKA", "CLKB", "WCK"):
                clock_pins.add(source)
                self.launch[source].append((sink, delay))
            else:
                self.fanout[source].append((sink, delay))
                self.fanin[sink].append((source, delay))

        # Distributed RAM has no arc from its write clock to its read output,
        # so the output is launched by the write clock with the slowest read
        # arc of the cell, which stands in for the write-through delay.
        for (instance, pin) in list(clock_pins):
            if pin != "WCK":
                continue
            reads = [(source, delay) for source, delay in self.fanin.get((instance, "F"), [])]
            if not reads:
                raise ParseError(f"{instance}: distributed RAM without a read arc")
            worst = (max(d[0] for _, d in reads), max(d[1] for _, d in reads))
            self.launch[(instance, pin)].append(((instance, "F"), worst))

        self.clock_pins = clock_pins
        self.domain_of_pin = {pin: self.clock_domain(pin) for pin in clock_pins}
        self.periods = self.domain_periods()
        self.check_report_clocks()

    def clock_root(self, pin):
        seen = set()
        while True:
            if pin in seen:
                raise ParseError(f"{pin[0]}/{pin[1]}: clock loop")
            seen.add(pin)
            source = self.driver.get(pin)
            if source is None:
                raise ParseError(f"{pin[0]}/{pin[1]}: clock pin without a driver")
            kind = self.cells.get(source[0])
            if kind in CLOCK_THROUGH:
                pin = (source[0], CLOCK_THROUGH[kind])
            elif kind == "ECLKBRIDGECS":
                select = self.driver.get((source[0], "SEL"))
                if select is None or select[0] not in ("$PACKER_GND", "$PACKER_VCC"):
                    raise ParseError(f"{source[0]}: bridge select is not a constant")
                pin = (source[0], "CLK0" if select[0] == "$PACKER_GND" else "CLK1")
            else:
                return source

    def clock_domain(self, pin):
        root = self.clock_root(pin)
        name = f"{root[0]}/{root[1]}"
        for pattern, domain in DOMAIN_ROOTS:
            if re.fullmatch(pattern, name):
                return domain
        raise ParseError(f"{pin[0]}/{pin[1]}: clock from unknown source {name}")

    def domain_periods(self):
        """Period of each domain's word clock, from its global buffer"""
        periods = {}
        self.global_name = {}
        for instance, kind in self.cells.items():
            if kind != "DCCA":
                continue
            users = [sink for sink, _ in self.fanout.get((instance, "CLKO"), []) if sink in self.domain_of_pin]
            if not users:
                continue
            domain = self.domain_of_pin[users[0]]
            name = instance.replace("$gbuf", "$glbnet")
            if name not in self.clock_periods:
                raise ParseError(f"{instance}: no target for clock {name} in nextpnr.log")
            periods[domain] = self.clock_periods[name]
            self.global_name[domain] = name
        for domain in DOMAINS:
            if domain not in periods:
                raise ParseError(f"domain {domain}: no global clock buffer found")
        return periods

    def check_report_clocks(self):
        """Compare every register's clock with nextpnr's own net report"""
        compared = 0
        for data, clock in self.check_clock.items():
            event = self.events.get(data[0])
            if event is None or self.cells.get(data[0]) != "TRELLIS_FF" or clock not in self.domain_of_pin:
                continue
            domain = self.domain_of_pin[clock]
            expected = self.global_name.get(domain)
            if event[1] != expected:
                raise ParseError(f"{data[0]}: clocked by {event[1]} in report.json but by {domain} in the SDF")
            compared += 1
        if compared == 0:
            raise ParseError("no register clock could be compared with report.json")
        self.compared = compared

    def crossing_paths(self):
        """Longest and shortest path from every foreign launch to every endpoint"""
        # Collect the launch points with their domain and clock-to-output delay
        starts = collections.defaultdict(list)
        for clock, outputs in self.launch.items():
            domain = self.domain_of_pin[clock]
            for output, delay in outputs:
                starts[output].append((domain, delay, clock[0]))

        # Start paths at input pads and PLL lock outputs too, in their own domains
        for instance, kind in self.cells.items():
            if kind == "TRELLIS_IO":
                pad = (instance, "O")
                if pad in self.fanout and not any(sink in self.clock_pins or self.cells.get(sink[0]) in CLOCK_CELLS
                                                  for sink, _ in self.fanout[pad]):
                    starts[pad].append(("pin", (0.0, 0.0), instance))
            if kind == "EHXPLLL" and (instance, "LOCK") in self.fanout:
                starts[(instance, "LOCK")].append(("PLL", (0.0, 0.0), instance))

        # Propagate the domains that reach each pin
        reach = collections.defaultdict(set)
        indegree = collections.Counter()
        for pin, edges in self.fanout.items():
            for sink, _ in edges:
                indegree[sink] += 1
        for pin, launches in starts.items():
            reach[pin].update(domain for domain, _, _ in launches)
        ready = collections.deque(pin for pin in set(self.fanout) | set(starts) if indegree[pin] == 0)
        remaining = dict(indegree)
        while ready:
            pin = ready.popleft()
            for sink, _ in self.fanout.get(pin, ()):
                reach[sink] |= reach[pin]
                remaining[sink] -= 1
                if remaining[sink] == 0:
                    ready.append(sink)
        loops = [pin for pin, count in remaining.items() if count > 0]
        if loops:
            raise ParseError(f"{len(loops)} pins on combinational loops, e.g. {loops[:3]}")

        # Walk back from each endpoint reached by a foreign domain
        paths = []
        for data, clock in self.check_clock.items():
            if clock not in self.domain_of_pin:
                raise ParseError(f"{data[0]}/{data[1]}: checked against {clock[1]}, which has no clock")
            domain = self.domain_of_pin[clock]
            foreign = reach.get(data, set()) - {domain}
            if not foreign:
                continue
            memo = {}

            def back(pin):
                if pin in memo:
                    return memo[pin]
                found = {}
                for source_domain, delay, instance in starts.get(pin, ()):
                    if source_domain in foreign:
                        found[(instance, source_domain)] = delay
                for source, delay in self.fanin.get(pin, ()):
                    if not (reach.get(source, set()) & foreign):
                        continue
                    for key, (low, high) in back(source).items():
                        total = (low + delay[0], high + delay[1])
                        if key in found:
                            total = (min(found[key][0], total[0]), max(found[key][1], total[1]))
                        found[key] = total
                memo[pin] = found
                return found

            for (instance, source_domain), delay in back(data).items():
                paths.append({"source": instance, "from": source_domain, "sink": data[0],
                              "pin": data[1], "to": domain, "min": delay[0], "max": delay[1]})
        return paths


def read_netlist(path):
    """RTL source file of every cell in the synthesized netlist"""
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules")
    if not isinstance(modules, dict):
        raise ParseError(f"{path}: no modules")
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top modules")
    files = {}
    for name, cell in tops[0].get("cells", {}).items():
        if not isinstance(cell, dict) or "type" not in cell:
            raise ParseError(f"{path}: cell {name} without a type")
        sources = [part for part in str(cell.get("attributes", {}).get("src", "")).split("|")
                   if part.startswith("rtl/")]
        files[local(name)] = sources[0].split(":")[0].rsplit(".", 1)[0] if sources else "-"
    return files


def netlist_of(folder):
    """Netlist named on the first line of the run's pnr.out"""
    log = os.path.join(folder, "pnr.out")
    if not os.path.isfile(log):
        raise ParseError(f"{log}: missing, give --netlist")
    match = re.match(r"pnr: (\S+\.json) seed", open(log).readline())
    if match is None:
        raise ParseError(f"{log}: first line names no netlist, give --netlist")
    return match[1]


# Crossings table of the specification

def read_table(path):
    """Rows of the list-table under the heading Clock domain crossings"""
    lines = open(path).read().splitlines()
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Clock domain crossings" and set(lines[index + 1].strip()) == {"-"}:
            break
    else:
        raise ParseError(f"{path}: no section Clock domain crossings")
    rows = []
    inside = False
    for number in range(index + 2, len(lines)):
        line = lines[number]
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside:
            continue
        if line.strip() == "" or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                raise ParseError(f"{path}:{number + 1}: cell before the first row")
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            raise ParseError(f"{path}:{number + 1}: unparsed table line: {line.strip()}")
    if not rows or rows[0] != ["Crossing", "From, to", "Kind", "Bound"]:
        raise ParseError(f"{path}: crossings table without its header row")
    for row in rows:
        if len(row) != 4:
            raise ParseError(f"{path}: row {row[0]!r} has {len(row)} cells, not 4")
    return rows[1:]


def row_name(text):
    """Crossing name without its count and literal markup"""
    return re.sub(r"\s*\(\d+\)$", "", text.replace("``", "")).strip()


def domain_word(word):
    for domain in DOMAINS + ["pin"]:
        if word.lower() == domain.lower():
            return domain
    return None


def read_direction(text):
    """Source and destination domains of a row, None for any"""
    text = text.strip()
    if text == "either side":
        return None, None
    if " to " in text:
        sources, destinations = text.rsplit(" to ", 1)
        words = re.split(r",\s*|\s+and\s+", sources)
        ends = re.split(r",\s*|\s+and\s+", destinations)
    else:
        words = [word.strip() for word in text.split(",")]
        if len(words) != 2:
            raise ParseError(f"unparsed direction {text!r}")
        ends = [words.pop()]
    froms = None if words == ["all"] else {domain_word(word) for word in words}
    to = None if ends == ["all"] else {domain_word(word) for word in ends}
    if (froms and None in froms) or (to and None in to):
        raise ParseError(f"unknown domain in direction {text!r}")
    return froms, to


class Bound:
    """Limits that a row's bound text gives, in ns"""

    def __init__(self, text, periods, previous):
        self.text = text
        self.skew = None
        self.memory = None
        self.cycles = []
        self.static = None
        if text.strip().rstrip(".") == "as above":
            if previous is None:
                raise ParseError("'as above' in the first row")
            self.__dict__.update({key: value for key, value in previous.__dict__.items() if key != "text"})
            return
        match = re.search(r"skew under one (\w+) period(?:, ([0-9.]+) ns)?", text)
        if match is not None:
            self.skew = self.period(match[1], periods, match[2])
        match = re.search(r"(?:memory|read) data under one (\w+) period", text)
        if match is not None:
            self.memory = self.period(match[1], periods, None)
        for match in re.finditer(r"\b(?:(data) )?(\d+) (?:(\w+) )?cycles", text):
            domain = domain_word(match[3]) if match[3] else None
            if match[3] and domain is None:
                raise ParseError(f"unknown domain {match[3]!r} in bound {text!r}")
            self.cycles.append((int(match[2]), domain, match[1] == "data"))
        if re.search(r"\bonly while\b", text):
            self.static = "held by rule"
        match = re.search(r"([0-9.]+) / ([0-9.]+) = ([0-9.]+) MHz, below half of ([0-9.]+) MHz", text)
        if match is not None:
            rate = float(match[1]) / float(match[2])
            if abs(rate - float(match[3])) > 0.001 or rate >= float(match[4]) / 2:
                raise ParseError(f"rate in bound {text!r} does not hold")
            self.static = f"rate {rate:.3f} MHz"

    @staticmethod
    def period(word, periods, stated):
        domain = domain_word(word)
        if domain is None:
            raise ParseError(f"unknown domain {word!r} in a bound")
        value = periods[domain]
        if stated is not None and abs(float(stated) - value) > 0.05:
            raise ParseError(f"bound states {stated} ns for one {word} period, the clock gives {value:.2f} ns")
        return value

    def limit(self, role, destination, periods):
        """Limit for one group of paths, or None if the row sets none"""
        if role == "pointer":
            return self.skew
        if role == "memory":
            return self.memory
        # A figure given for the data alone comes before the general one
        applicable = [(not data_only, count) for count, domain, data_only in self.cycles
                      if (domain is None or domain == destination) and (role == "data" or not data_only)]
        if not applicable:
            return None
        return min(applicable)[1] * periods[destination]


# Crossings of the design, by the row of the table each belongs to. A
# register is written as its cell name, then @ and its RTL file. Flops named
# after another net are only matched through their file.

def flop(name):
    return "^" + re.escape(name) + r"_TRELLIS_FF_Q(_\d+)?@"


def each(prefix, name):
    return "^" + prefix + name + r"_TRELLIS_FF_Q(_\d+)?@"


def inside(instance, module):
    """Any register of an instance of one of the crossing modules"""
    return "^" + instance + r"\.\S+@rtl/lib/" + module + "$"


SYNC_FLOPS = r"(core_lock_sync|sram_lock_sync|egress_lock_sync|core_state|egress_state|ingress_state_sync|sram_state|locked_sync)"

RULES = [
    # row, role, pins, source, sink
    ("Ingress FIFO", "pointer", "D", inside(r"u_ingress_fifo", "async_fifo"), each(r"u_ingress_fifo\.", "(write|read)_gray_meta")),
    ("Lane output FIFOs", "pointer", "D", inside(r"g_lane_fifo\[\d\]\.u_lane_fifo", "async_fifo"), each(r"g_lane_fifo\[\d\]\.u_lane_fifo\.", "(write|read)_gray_meta")),
    ("Order FIFO", "pointer", "D", inside(r"u_order_fifo", "async_fifo"), each(r"u_order_fifo\.", "(write|read)_gray_meta")),
    ("Counter update FIFOs", "pointer", "D", inside(r"u_counters\.g_lane\[\d\]\.u_update_fifo", "async_fifo"), each(r"u_counters\.g_lane\[\d\]\.u_update_fifo\.", "(write|read)_gray_meta")),
    ("Lost counter update counts", "pointer", "D", r"^u_counters\.(lost_sram|refused)_gray", each(r"u_counters\.", "(lost_sram|refused)_meta")),
    ("Counter updates written", "pointer", "D", r"^u_counters\.written_gray", each(r"u_counters\.", "written_meta")),
    ("Counter updates written", "level", "D", r"@", each(r"u_counters\.", "held_meta")),
    ("Counter update FIFOs", "memory", "D", r"^u_counters\.g_lane\[\d\]\.u_update_fifo\.memory\.", each(r"u_counters\.g_lane\[\d\]\.u_update_fifo\.", "rd_data")),
    ("Frames sent and frames fenced", "pointer", "D", inside(r"u_frames_(sent|fenced)_sync", "count_sync"), each(r"u_frames_(sent|fenced)_sync\.", "gray_meta")),
    ("Table commit request and done", "toggle", "D", flop("u_host_bridge.write_request"), flop("u_host_bridge.write_request_sync")),
    ("Table commit request and done", "toggle", "D", flop("u_host_bridge.write_answer"), flop("u_host_bridge.write_answer_sync")),
    ("Table commit request and done", "data", "D", r"@rtl/shell/reg_file$", r"@rtl/core/chain_core$"),
    ("Counter command and result", "toggle", "D", flop("u_counters.command_request"), flop("u_counters.request_sync")),
    ("Counter command and result", "toggle", "D", flop("u_counters.command_answer"), flop("u_counters.answer_sync")),
    ("Counter command and result", "data", "D", r"@rtl/shell/reg_file$", r"@rtl/shell/sram_ctrl$"),
    ("Counter command and result", "data", "D", r"@rtl/shell/sram_ctrl$", r"@rtl/shell/reg_file$"),
    ("Event counter snapshots", "toggle", "D", flop("u_host_bridge.snapshot_request"), flop("u_host_bridge.snapshot_request_sync")),
    ("Event counter snapshots", "toggle", "D", flop("u_host_bridge.snapshot_answer"), flop("u_host_bridge.snapshot_answer_sync")),
    ("Event counter snapshots", "data", "D", flop("u_host_bridge.snapshot") + r"rtl/shell/host_bridge$", flop("u_host_bridge.counts")),
    ("Host request", "toggle", "D", flop("u_qspi.request"), flop("u_reg_file.request_sync")),
    ("Host request", "data", "D", r"@rtl/shell/qspi_slave$", r"@rtl/shell/reg_file$"),
    ("Host read data", "data", "D", r"@rtl/shell/reg_file$", r"@rtl/shell/qspi_slave$"),
    ("Host read data", "data", "D", r"@rtl/shell/reg_file$", r"^g_qspi_pad\[\d\]\.u_pad\$IOL@"),
    ("Status levels", "level", "D", r"@", each(r"u_clocks\." + SYNC_FLOPS + r"\.", "stages")),
    ("Status levels", "level", "D", r"@", each(r"(u_fc_in_sync|u_ing_fc_sync)\.", "stages")),
    ("Scrubber enable", "level", "D", r"@", flop("u_host_bridge.scrub_sync.stages")),
    ("HEADER_LIMIT request and answer", "toggle", "D", flop("u_host_bridge.limit_request"), flop("u_host_bridge.limit_request_sync")),
    ("HEADER_LIMIT request and answer", "toggle", "D", flop("u_host_bridge.limit_answer"), flop("u_host_bridge.limit_answer_sync")),
    ("HEADER_LIMIT request and answer", "level", "D", flop("u_host_bridge.limit_settled"), flop("u_host_bridge.limit_settled_sync")),
    ("HEADER_LIMIT request and answer", "data", "D", r"@rtl/shell/reg_file$", r"@rtl/shell/host_bridge$"),
    ("Header over limit events", "toggle", "D", flop("u_host_bridge.over_toggle"), flop("u_host_bridge.over_sync")),
    ("INGRESS_DELAY", "level", "D", r"@", flop("u_ingress_io.taps_meta")),
    ("Resets, including the CONTROL reset bits", "reset", "LSR", r"@", r"@rtl/lib/reset_sync$"),
    ("Resets, including the CONTROL reset bits", "reset", "LSR", r"@", r"^u_ingress_io\.(release_sync|step_rst)_TRELLIS_FF_Q(_\d+)?@rtl/shell/ingress_io$"),
    ("Resets, including the CONTROL reset bits", "level", "D", r"@", flop("u_quiesce_sync.stages")),
    ("QSPI reset", "reset", "LSR", r"@rtl/lib/reset_sync$", r"@rtl/shell/qspi_slave$"),
    ("QSPI reset", "reset", "LSR", r"@rtl/lib/reset_sync$", r"^g_qspi_pad\[\d\]\.u_pad\$IOL@"),
    ("QSPI reset", "level", "D", r"@rtl/lib/reset_sync$", r"@rtl/shell/qspi_slave$"),
    ("QSPI reset", "level", "D", r"@rtl/lib/reset_sync$", r"^g_qspi_pad\[\d\]\.u_pad\$IOL@"),
    ("Gearing resets", "reset", "LSR", r"@", r"^(ing|eg)_\w+(\[\d+\])?\$tr_io\$IOL@"),
    ("Crossing resets into a running domain", "level", "D", r"@rtl/lib/crossing_reset$", r"\.(req|ack|pending)_sync_TRELLIS_FF_Q(_\d+)?@rtl/lib/crossing_reset$"),
    ("Credit grant count", "pointer", "D", inside(r"u_grant_sync", "count_sync"), each(r"u_grant_sync\.", "gray_meta")),
    ("Frame starts written into the ingress FIFO", "pointer", "D", inside(r"u_ingress_sofs_sync", "count_sync"), each(r"u_ingress_sofs_sync\.", "gray_meta")),
    ("Entries written into the ingress FIFO", "pointer", "D", inside(r"u_ingress_entries_sync", "count_sync"), each(r"u_ingress_entries_sync\.", "gray_meta")),
    ("Ingress event counts", "pointer", "D", inside(r"u_(credits_lost|uncharged)_sync", "count_sync"), each(r"u_(credits_lost|uncharged)_sync\.", "gray_meta")),
    ("Egress quiet", "level", "D", r"@", each(r"u_egress_quiet_sync\.", "stages")),
    ("ing_fc hold sources", "level", "D", r"@", each(r"(u_core_reset_sync|u_egress_reset_sync|u_egress_held_sync|u_eg_fc_sync|u_recall_sync)\.", "stages")),
    ("First admission check held", "level", "D", r"@", each(r"u_room_sync\.", "stages")),
    ("Clock-loss detector", "level", "D", flop("u_clocks.monitor.count"), flop("u_clocks.monitor.sample")),
    ("eg_fc", "level", "D", r"^eg_fc\$tr_io@", flop("u_link_tx.fc_sync")),
    ("Egress hold into the core", "pointer", "D", inside(r"u_stops_sync", "count_sync"), each(r"u_stops_sync\.", "gray_meta")),
]

# Roles whose every synchronizer input must come from exactly one register
SINGLE_SOURCE = {"pointer", "toggle", "level"}

# Words of the Kind column that each role agrees with
KIND_WORDS = {
    "pointer": ("gray",),
    "memory": ("gray FIFO",),
    "toggle": ("toggle",),
    "data": ("held data",),
    "level": ("two-flop", "quasi-static", "synchronized"),
    "reset": ("asynchronous",),
}


def classify(path, files):
    source = f"{path['source']}@{files.get(path['source'], '-')}"
    sink = f"{path['sink']}@{files.get(path['sink'], '-')}"
    pins = "LSR" if path["pin"] == "LSR" else "D"
    for rule in RULES:
        row, role, rule_pins, source_pattern, sink_pattern = rule
        if rule_pins == pins and re.search(source_pattern, source) and re.search(sink_pattern, sink):
            return rule
    return None


def group_name(path, role):
    base = re.sub(r"_TRELLIS_FF.*$", "", path["sink"])
    if role in ("data", "reset", "memory"):
        return f"{role} {path['from']} to {path['to']}"
    return base


def check_run(folder, spec, netlist_path):
    """Print the crossings of one routed run against the table, return the problems"""
    problems = []
    design = Design(folder)
    netlist_path = netlist_path or netlist_of(folder)
    print(f"crossings: reading {netlist_path}", flush=True)
    files = read_netlist(netlist_path)
    missing = [name for name, kind in design.cells.items() if kind == "TRELLIS_FF" and name not in files]
    if missing:
        raise ParseError(f"{netlist_path}: {len(missing)} routed registers not in the netlist, e.g. {missing[0]}")
    paths = design.crossing_paths()
    print(f"crossings: {len(paths)} paths between domains, {design.compared} register clocks "
          f"agree with report.json", flush=True)

    # Read the table and its bounds
    rows = read_table(spec)
    bounds = {}
    directions = {}
    kinds = {}
    previous = None
    for crossing, direction, kind, bound in rows:
        name = row_name(crossing)
        kinds[name] = kind
        try:
            bounds[name] = Bound(bound, design.periods, previous)
            directions[name] = read_direction(direction)
        except ParseError as error:
            raise ParseError(f"{spec}: row {name!r}: {error}")
        previous = bounds[name]
    print(f"crossings: {len(rows)} rows in {spec}", flush=True)

    def find_row(rule_row):
        for name in bounds:
            if name == rule_row or name.startswith(rule_row + " ") or name.startswith(rule_row + ","):
                return name
        return None

    # Sort every path into its row and group
    groups = collections.defaultdict(list)
    unlisted = collections.defaultdict(list)
    interface = 0
    for path in paths:
        rule = classify(path, files)
        if rule is None:
            if path["from"] in ("pin", "PLL"):
                interface += 1
            else:
                key = (path["from"], path["to"], re.sub(r"_TRELLIS_FF.*$", "", path["sink"]))
                unlisted[key].append(path)
            continue
        row = find_row(rule[0])
        if row is None:
            unlisted[(path["from"], path["to"], f"{rule[0]} (no row in the table)")].append(path)
            continue
        groups[(row, rule[1], group_name(path, rule[1]))].append(path)

    # Check each group against its row
    print(f"\n{'Crossing':<40} {'Group':<52} {'From':>9} {'To':<9} {'Paths':>5} {'Worst':>12} {'Bound':>8}  Result")
    found = collections.defaultdict(set)
    for (row, role, name), members in sorted(groups.items()):
        froms = sorted({path["from"] for path in members})
        tos = sorted({path["to"] for path in members})
        for path in members:
            found[row].add((path["from"], path["to"]))
        if len(tos) != 1:
            problems.append(f"{row}: group {name} ends in {', '.join(tos)}")
        destination = tos[0]
        bound = bounds[row]
        if not any(word in kinds[row] for word in KIND_WORDS[role]):
            problems.append(f"{row}: the table gives its kind as {kinds[row]!r}, the design has a {role} crossing ({name})")
        if role == "pointer":
            worst = max(path["max"] for path in members) - min(path["min"] for path in members)
            figure = f"skew {worst:.2f}"
        else:
            worst = max(path["max"] for path in members)
            figure = f"delay {worst:.2f}"
        limit = bound.limit(role, destination, design.periods)
        if limit is not None:
            result = "pass" if worst < limit else "FAIL"
            if result == "FAIL":
                problems.append(f"{row}: {name} {figure} ns exceeds {limit:.2f} ns")
            shown = f"{limit:.2f}"
        elif bound.static is not None:
            result = f"no delay bound, {bound.static}"
            shown = "-"
        else:
            result = "FAIL, no bound for this group"
            shown = "-"
            problems.append(f"{row}: {name} ({role}, {'/'.join(froms)} to {destination}) has no bound in the table: {bound.text!r}")
        if role in SINGLE_SOURCE:
            sources = collections.defaultdict(set)
            for path in members:
                sources[(path["sink"], path["pin"])].add(path["source"])
            shared = {sink: names for sink, names in sources.items() if len(names) > 1}
            if shared:
                sink, names = next(iter(shared.items()))
                result = "FAIL, logic before the synchronizer"
                problems.append(f"{row}: {len(shared)} synchronizer inputs of {name} see {len(names)} registers, "
                                f"e.g. {sink[0]}/{sink[1]}")
        print(f"{row.split(' (')[0][:40]:<40} {name[:52]:<52} {'/'.join(froms):>9} {destination:<9} {len(members):>5} "
              f"{figure:>12} {shown:>8}  {result}")

    # Look for every row, in the direction it names
    for row, (froms, to) in directions.items():
        pairs = found.get(row)
        if not pairs:
            problems.append(f"{row}: in the table but not found in the design")
            continue
        for source, destination in pairs:
            forward = (froms is None or source in froms) and (to is None or destination in to)
            backward = (froms is None or destination in froms) and (to is None or source in to)
            if not (forward or backward):
                problems.append(f"{row}: found from {source} to {destination}, which the table does not name")
        for source in sorted(froms or ()):
            if not any(pair[0] == source for pair in pairs):
                problems.append(f"{row}: no crossing from {source} found")

    # List the crossings that no row names
    for (source, destination, name), members in sorted(unlisted.items()):
        worst = max(path["max"] for path in members)
        problems.append(f"unlisted crossing {source} to {destination} into {name}: {len(members)} paths, "
                        f"worst {worst:.2f} ns, e.g. {members[0]['source']} -> {members[0]['sink']}/{members[0]['pin']}")
    print(f"\ncrossings: {interface} paths from pins and PLL lock outputs belong to no row and are left to the interface budgets")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="routed run folders")
    parser.add_argument("--spec", default=DEFAULT_SPEC, help="document holding the crossings table")
    parser.add_argument("--netlist", help="synthesized netlist, by default the one named in the run's pnr.out")
    parser.add_argument("--dump", action="store_true", help="list every path between domains")
    args = parser.parse_args()

    # Allow deep walks back through long carry chains
    sys.setrecursionlimit(100000)
    failed = 0
    for folder in args.runs:
        print(f"crossings: run {folder}", flush=True)
        try:
            if args.dump:
                for path in sorted(Design(folder).crossing_paths(), key=lambda p: (p["from"], p["to"], p["sink"])):
                    print(f"{path['from']:>9} -> {path['to']:<9} {path['max']:6.2f} {path['min']:6.2f}  "
                          f"{path['source']}  ->  {path['sink']}/{path['pin']}")
                continue
            problems = check_run(folder, args.spec, args.netlist)
        except (ParseError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            problems = [f"cannot check: {error}"]
        for problem in problems:
            print(f"crossings: ERROR {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"crossings: {verdict} {folder}, {len(problems)} problems\n", flush=True)
        failed += bool(problems)
    if failed:
        print(f"crossings: {failed} of {len(args.runs)} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
