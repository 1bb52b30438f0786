#!/usr/bin/env python3
"""External interface budgets of routed runs"""

import argparse
import collections
import os
import re
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
DEFAULT_DOC = os.path.join(os.path.dirname(SCRIPT_DIR), "doc", "interface.rst")

TRIPLE = re.compile(r"\((-?\d+):(-?\d+):(-?\d+)\)")
DELAY_LINE = re.compile(r"\((INTERCONNECT|IOPATH) (\S+) (\S+) (\(\S+\)) (\(\S+\))\)")
CHECK_LINE = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) (\(\S+\)) (\(\S+\))\)")
HEADER_LINE = re.compile(r"\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) [^()]*\)")
LIMIT_ROW = re.compile(r"``([a-z_]+)``\s+(\S+)")
UNDERLINE = re.compile(r"[-~^]{3,}")
SECTION = "Routed figures"

INGRESS_PAIRS = [f"ing_data[{index}]" for index in range(12)] + ["ing_frame"]
EGRESS_PAIRS = [f"eg_data[{index}]" for index in range(16)] + ["eg_frame"]
QSPI_DATA = [f"qspi_io[{index}]" for index in range(4)]
QSPI_PADS = {pin: f"g_qspi_pad[{index}].u_pad" for index, pin in enumerate(QSPI_DATA)}

# Clock cells, each output with the input it passes on
CLOCK_THROUGH = {
    "DCCA": ("CLKO", "CLKI"),
    "ECLKSYNCB": ("ECLKO", "ECLKI"),
    "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
    "ECLKBRIDGECS": ("ECSOUT", "CLK0"),
}
FLOPS = {"TRELLIS_FF"}
DATA_PINS = {"M", "DI", "CE", "LSR"}


class BudgetError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    instance, _, pin = unescape(text).rpartition("/")
    return instance, pin


def triple(text, where):
    match = TRIPLE.fullmatch(text)
    if match is None:
        raise BudgetError(f"{where}: unparsed delay {text}")
    return int(match[1]) / 1000.0, int(match[3]) / 1000.0


def span(first, second):
    return min(first[0], second[0]), max(first[1], second[1])


def add(first, second):
    return first[0] + second[0], first[1] + second[1]


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def spread(first, last, value, count):
    return f"{first} to {last}" if value > 0 else f"all {count} alike"


class Routed:
    """Delays and checks of one routed design, read strictly from its SDF"""

    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.fanout = collections.defaultdict(list)
        self.arcs = collections.defaultdict(list)
        self.arcs_into = collections.defaultdict(list)
        self.checks = {}
        instance = celltype = section = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                where = f"{path}:{number}"
                if text in ("", ")"):
                    continue
                if text in ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                    section = text[1:]
                    continue
                if HEADER_LINE.fullmatch(text):
                    if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                        raise BudgetError(f"{where}: timescale other than 1ps: {text}")
                    continue
                match = re.fullmatch(r'\(CELLTYPE "([^"]+)"\)', text)
                if match:
                    celltype = match[1]
                    continue
                match = re.fullmatch(r"\(INSTANCE ?(\S*)\)", text)
                if match:
                    instance = unescape(match[1])
                    if instance:
                        self.cells[instance] = celltype
                    continue
                match = DELAY_LINE.fullmatch(text)
                if match and section == "ABSOLUTE":
                    delay = span(triple(match[4], where), triple(match[5], where))
                    if match[1] == "INTERCONNECT":
                        source, sink = split_pin(match[2]), split_pin(match[3])
                        if sink in self.driver and self.driver[sink][0] != source:
                            raise BudgetError(f"{where}: {pin_name(sink)} has two drivers")
                        self.driver[sink] = (source, delay)
                        self.fanout[source].append((sink, delay))
                    else:
                        self.arcs[(instance, match[2])].append((match[3], delay))
                        self.arcs_into[(instance, match[3])].append((match[2], delay))
                    continue
                match = CHECK_LINE.fullmatch(text)
                if match and section == "TIMINGCHECK":
                    setup = triple(match[3], where)
                    hold = triple(match[4], where)
                    self.checks[(instance, match[1])] = (match[2], setup, hold)
                    continue
                raise BudgetError(f"{where}: unparsed line: {text}")
        if not self.driver or not self.arcs or not self.checks:
            raise BudgetError(f"{path}: no interconnect, cell arcs or checks")

    def wire(self, source, sink):
        found = self.driver.get(sink)
        if found is None or found[0] != source:
            raise BudgetError(f"no route from {pin_name(source)} to {pin_name(sink)}")
        return found[1]

    def clock_path(self, sink):
        """Walk a clock pin back through the clock cells to its root pin"""
        total = (0.0, 0.0)
        cells = []
        pin = sink
        while True:
            found = self.driver.get(pin)
            if found is None:
                raise BudgetError(f"clock pin {pin_name(sink)} has no driver")
            source, delay = found
            total = add(total, delay)
            kind = self.cells.get(source[0])
            through = CLOCK_THROUGH.get(kind)
            if through is None or source[1] != through[0]:
                return source, total, cells
            cells.append(source[0])
            arcs = [arc for arc in self.arcs.get((source[0], through[1]), []) if arc[0] == through[0]]
            if arcs:
                total = add(total, arcs[0][1])
            pin = (source[0], through[1])

    def forward(self, start):
        """Every flop data pin that a pad reaches through logic, with the arrival span"""
        reached = {}
        seen = {}
        stack = [(start, (0.0, 0.0))]
        while stack:
            pin, arrival = stack.pop()
            known = seen.get(pin)
            if known and known[0] <= arrival[0] and arrival[1] <= known[1]:
                continue
            seen[pin] = span(known, arrival) if known else arrival
            for sink, delay in self.fanout.get(pin, []):
                at = add(arrival, delay)
                kind = self.cells.get(sink[0])
                if kind in FLOPS:
                    if sink[1] in DATA_PINS:
                        reached[sink] = span(reached.get(sink, at), at)
                    continue
                for output, arc in self.arcs.get(sink, []):
                    stack.append(((sink[0], output), add(at, arc)))
        return reached


def ingress(routed):
    """Capture offsets at the IDDRX2F cells against the forwarded clock"""
    offsets = {}
    for pair in INGRESS_PAIRS:
        pad = f"{pair}$tr_io"
        logic = f"{pair}$tr_io$IOL"
        into = add(routed.wire((pad, "O"), (logic, "PADDI")), routed.wire((logic, "INDD"), (logic, "DI")))
        root, clock, cells = routed.clock_path((logic, "ECLK"))
        if root != ("ing_clk$tr_io", "O"):
            raise BudgetError(f"{pair} capture clock comes from {pin_name(root)}, not the ing_clk pad")
        if not any(routed.cells[cell] == "ECLKSYNCB" for cell in cells):
            raise BudgetError(f"{pair} capture clock passes no ECLKSYNCB")
        offsets[pair] = (into[0] - clock[1], into[1] - clock[0])
    early = min(offsets, key=lambda pair: offsets[pair][0])
    late = max(offsets, key=lambda pair: offsets[pair][1])
    skew = offsets[late][1] - offsets[early][0]
    return {"ingress_pair_skew": (skew, spread(early, late, skew, len(offsets)))}


def egress(routed):
    """Clock and data at the pins, from the PLL through the bridge to each bank"""
    pins = {}
    banks = collections.defaultdict(list)
    for pair in EGRESS_PAIRS + ["eg_clk"]:
        pad = f"{pair}$tr_io"
        logic = f"{pair}$tr_io$IOL"
        out = routed.wire((logic, "IOLDO"), (pad, "IOLDO"))
        root, clock, cells = routed.clock_path((logic, "ECLK"))
        if routed.cells.get(root[0]) != "EHXPLLL":
            raise BudgetError(f"{pair} edge clock comes from {pin_name(root)}, not a PLL")
        if not any(routed.cells[cell] == "ECLKBRIDGECS" for cell in cells):
            raise BudgetError(f"{pair} edge clock passes no ECLKBRIDGECS")
        buffers = [cell for cell in cells if routed.cells[cell] == "TRELLIS_ECLKBUF"]
        if len(buffers) != 1:
            raise BudgetError(f"{pair} edge clock passes {len(buffers)} edge clock buffers")
        banks[buffers[0]].append(pair)
        pins[pair] = add(clock, out)
    if len(banks) != 2:
        raise BudgetError(f"egress outputs sit on {len(banks)} edge clock buffers, not the two of banks 2 and 3")
    early = min(EGRESS_PAIRS, key=lambda pair: pins[pair][0])
    late = max(EGRESS_PAIRS, key=lambda pair: pins[pair][1])
    forwarded = pins["eg_clk"]
    worst = max(EGRESS_PAIRS, key=lambda pair: max(pins[pair][1] - forwarded[0], forwarded[1] - pins[pair][0]))
    clock_to_data = max(pins[worst][1] - forwarded[0], forwarded[1] - pins[worst][0])
    skew = pins[late][1] - pins[early][0]
    sizes = " and ".join(str(len(members)) for members in banks.values())
    return {
        "egress_pair_skew": (skew, spread(early, late, skew, len(EGRESS_PAIRS)) + f", banks of {sizes} pins"),
        "egress_clock_to_data": (clock_to_data, f"eg_clk to {worst}"),
    }


def qspi(routed):
    """Setup and hold at the pins for inputs, clock to pad for read data"""
    clocks = {}

    def clock_of(flop):
        if flop not in clocks:
            root, delay, _ = routed.clock_path((flop, "CLK"))
            clocks[flop] = (root, delay)
        return clocks[flop]

    def inputs(pads):
        setup = hold = None
        for pad in pads:
            reached = routed.forward((QSPI_PADS.get(pad, f"{pad}$tr_io"), "O"))
            timed = 0
            for sink, arrival in reached.items():
                root, clock = clock_of(sink[0])
                if root != ("qspi_sck$tr_io", "O"):
                    continue
                check = routed.checks.get(sink)
                if check is None:
                    raise BudgetError(f"{pin_name(sink)} has no setup and hold check")
                _, setup_time, hold_time = check
                need = (arrival[1] + setup_time[1] - clock[0], f"{pad} to {pin_name(sink)}")
                keep = (clock[1] + hold_time[1] - arrival[0], f"{pad} to {pin_name(sink)}")
                setup = max(setup, need) if setup else need
                hold = max(hold, keep) if hold else keep
                timed += 1
            if timed == 0:
                raise BudgetError(f"{pad} reaches no flop on the QSPI clock")
        return setup, hold

    # Read data and its enable leave from the output and tristate registers
    # of each pin's I/O cell. The SDF gives those registers a setup check but
    # no clock to output delay, which the budget assumes instead.
    def outputs(pin, register_input):
        worst = None
        for pad in QSPI_DATA:
            cell = QSPI_PADS[pad]
            logic = f"{cell}$IOL"
            if routed.cells.get(logic) != "IOLOGIC":
                raise BudgetError(f"{pad} has no I/O logic cell {logic}")
            if (logic, register_input) not in routed.checks:
                raise BudgetError(f"{pad} {pin} does not leave from a register in {logic}")
            root, clock, _ = routed.clock_path((logic, "CLK"))
            if root != ("qspi_sck$tr_io", "O"):
                raise BudgetError(f"{pad} {pin} is launched on {pin_name(root)}, not the qspi_sck pad")
            launch = add(clock, routed.wire((logic, pin), (cell, pin)))
            found = (launch[1], f"{logic} to {pad}")
            worst = max(worst, found) if worst else found
        return worst

    data_setup, data_hold = inputs(QSPI_DATA)
    select_setup, _ = inputs(["qspi_cs_n"])
    return {
        "qspi_input_setup": data_setup,
        "qspi_input_hold": data_hold,
        "qspi_select_setup": select_setup,
        "qspi_output_delay": outputs("IOLDO", "TXDATA0"),
        "qspi_enable_delay": outputs("IOLTO", "TSDATA0"),
    }


def reference(routed):
    """Reference pad to every PLL input"""
    plls = [name for name, kind in routed.cells.items() if kind == "EHXPLLL"]
    if len(plls) != 3:
        raise BudgetError(f"{len(plls)} PLLs in the design, not 3")
    worst = None
    for pll in plls:
        root, delay, _ = routed.clock_path((pll, "CLKI"))
        if root != ("clk_ref$tr_io", "O"):
            raise BudgetError(f"{pll} input comes from {pin_name(root)}, not the clk_ref pad")
        found = (delay[1], pll)
        worst = max(worst, found) if worst else found
    return {"reference_to_pll": worst}


def read_limits(path):
    """Limits of the routed figures, from the table of the document's section Routed figures"""
    limits = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if SECTION not in lines:
        raise BudgetError(f"{path}: no section {SECTION}")
    start = lines.index(SECTION) + 2
    for number, line in enumerate(lines[start:], start + 1):
        if UNDERLINE.fullmatch(line):
            break
        match = LIMIT_ROW.match(line)
        if match is None:
            continue
        try:
            limits[match[1]] = float(match[2])
        except ValueError:
            raise BudgetError(f"{path}:{number}: unparsed limit {match[2]} for {match[1]}") from None
    if not limits:
        raise BudgetError(f"{path}: no budget rows in section {SECTION}")
    return limits


def check_run(folder, limits):
    sdf = os.path.join(folder, "routed.sdf")
    if not os.path.isfile(sdf):
        raise BudgetError(f"{sdf}: missing")
    print(f"budgets: reading {sdf}", flush=True)
    routed = Routed(sdf)
    figures = {}
    for interface in (ingress, egress, qspi, reference):
        print(f"budgets: {folder}: {interface.__doc__.splitlines()[0].lower()}", flush=True)
        figures.update(interface(routed))

    # Compare every figure with its limit, both sets complete
    unknown = sorted(limits.keys() - figures.keys())
    if unknown:
        raise BudgetError(f"budget rows with no routed figure: {', '.join(unknown)}")
    failed = 0
    for name, (value, where) in figures.items():
        if name not in limits:
            raise BudgetError(f"routed figure {name} has no budget row")
        verdict = "pass" if value <= limits[name] else "OVER"
        failed += verdict == "OVER"
        print(f"budgets: {folder}: {name:22s} {value:7.3f} ns  limit {limits[name]:7.3f} ns  {verdict}  ({where})")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="DIR", help="routed run folders, each with routed.sdf")
    parser.add_argument("--doc", default=DEFAULT_DOC, help="document that holds the budget table")
    arguments = parser.parse_args()

    # Read the limits once for every run
    try:
        limits = read_limits(arguments.doc)
    except (OSError, BudgetError) as error:
        print(f"budgets: ERROR {error}")
        return 1
    print(f"budgets: {len(limits)} limits from {arguments.doc}")

    # Check each run, a run that cannot be checked counting as failed
    failed_runs = 0
    for folder in arguments.runs:
        try:
            over = check_run(folder, limits)
        except (OSError, BudgetError) as error:
            print(f"budgets: ERROR cannot check {folder}: {error}")
            failed_runs += 1
            continue
        if over:
            print(f"budgets: {folder}: {over} figures over budget")
            failed_runs += 1
    print(f"budgets: {failed_runs} of {len(arguments.runs)} runs failed")
    return 1 if failed_runs else 0


if __name__ == "__main__":
    sys.exit(main())
