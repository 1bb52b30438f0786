#!/usr/bin/env python3
"""Asynchronous set and reset drivers"""

import argparse
import collections
import json
import sys

# Asynchronous set or reset inputs of the ECP5 primitives: cell type, ports,
# and the parameter that makes them synchronous with its library default.
# A synchronous LSR (SRMODE LSR_OVER_CE) is sampled on the clock edge like
# the D input and timed with it, so any logic may drive it and it is only
# counted. An LSR inverted inside the slice (LSRMUX INV) is still driven by
# its net.
ASYNC_PORTS = {
    "TRELLIS_FF": (["LSR"], ("SRMODE", "LSR_OVER_CE", "ASYNC")),
    "DP16KD": (["RSTA", "RSTB"], ("RESETMODE", "SYNC", "ASYNC")),
    "PDPW16KD": (["RST"], ("RESETMODE", "SYNC", "ASYNC")),
    "IDDRX1F": (["RST"], None),
    "IDDRX2F": (["RST"], None),
    "IDDR71B": (["RST"], None),
    "IDDRX2DQA": (["RST"], None),
    "ODDRX1F": (["RST"], None),
    "ODDRX2F": (["RST"], None),
    "ODDR71B": (["RST"], None),
    "ODDRX2DQA": (["RST"], None),
    "ODDRX2DQSB": (["RST"], None),
    "OSHX2A": (["RST"], None),
    "TSHX2DQA": (["RST"], None),
    "TSHX2DQSA": (["RST"], None),
    "CLKDIVF": (["RST"], None),
    "PCSCLKDIV": (["RST"], None),
    "EHXPLLL": (["RST"], None),
    "DDRDLLA": (["RST"], None),
    "DQSBUFM": (["RST"], None),
    "GSR": (["GSR"], None),
    "SGSR": (["GSR"], None),
}

# Cells without an asynchronous set or reset
PLAIN_CELLS = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_IO", "DELAYF", "DELAYG", "ECLKSYNCB",
               "ECLKBRIDGECS", "DCCA", "DCSC", "USRMCLK", "OSCG", "$scopeinfo"}


class NetlistError(Exception):
    pass


def load_top(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        raise NetlistError("%s holds no modules" % path)
    if top is None:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise NetlistError("%s: expected one top module, found %d" % (path, len(tops)))
        top = tops[0]
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    return top, modules[top]


def bit_names(module):
    """Name each bit after the plainest wire that carries it."""
    names = {}
    order = sorted(module.get("netnames", {}).items(),
                   key=lambda item: (item[0].startswith("$"), item[0].count("."), len(item[0])))
    for name, net in order:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name
    return names


def check(path, top):
    """Return the problems found and a summary of the inputs checked."""
    top, module = load_top(path, top)
    cells = module.get("cells", {})
    names = bit_names(module)

    # Find what drives each bit
    drivers = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = ("input", name, None)
    pads = set(drivers)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise NetlistError("%s: cell %s of type %s has no port directions" % (path, name, cell["type"]))
        for port, direction in directions.items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name, port)

    # Name what drives one bit when it is not a register, a constant or a pin
    def fault(bit):
        if bit in ("0", "1"):
            return None
        if not isinstance(bit, int):
            return "constant '%s'" % bit
        driver = drivers.get(bit)
        if driver is None:
            return "undriven net %s" % names.get(bit, bit)
        kind, name, port = driver
        if kind == "input":
            return None
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF" and port == "Q":
            return None
        if cell["type"] == "TRELLIS_IO" and port == "O" and any(
                b in pads for b in cell["connections"].get("B", [])):
            return None
        return "net %s from %s %s" % (names.get(bit, bit), cell["type"], name)

    problems = collections.defaultdict(list)
    unknown = collections.defaultdict(list)
    checked = collections.Counter()
    synchronous = 0
    flops = 0
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            flops += 1
        if kind in PLAIN_CELLS:
            continue
        if kind not in ASYNC_PORTS:
            unknown[kind].append(name)
            continue
        ports, mode = ASYNC_PORTS[kind]
        if mode is not None:
            parameter, default, asynchronous = mode
            value = str(cell.get("parameters", {}).get(parameter, default)).strip()
            if value != asynchronous:
                if any(bit not in ("0", "1") for port in ports for bit in cell["connections"].get(port, [])):
                    synchronous += 1
                continue
        source = cell.get("attributes", {}).get("src", "no source").split("|")[0]
        for port in ports:
            for bit in cell["connections"].get(port, []):
                checked[kind] += 1
                reason = fault(bit)
                if reason:
                    problems[reason].append("%s %s of %s (%s)" % (kind, port, name, source))
    if flops == 0:
        raise NetlistError("%s: no TRELLIS_FF found, not a mapped ECP5 netlist" % path)
    if unknown:
        raise NetlistError("%s: cell types not known to this check: %s" % (
            path, ", ".join("%s (%s)" % (kind, members[0]) for kind, members in sorted(unknown.items()))))
    return top, problems, checked, synchronous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Yosys JSON netlists mapped to ECP5 cells")
    parser.add_argument("--top", help="top module, else the one marked top")
    parser.add_argument("--list", type=int, default=2, help="inputs named for each driver")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        print("async_resets: checking %s" % path, flush=True)
        try:
            top, problems, checked, synchronous = check(path, args.top)
        except NetlistError as error:
            print("async_resets: ERROR %s" % error)
            failed += 1
            continue
        total = sum(checked.values())
        kinds = ", ".join("%d %s" % (count, kind) for kind, count in sorted(checked.items()))
        print("async_resets: %s: %d asynchronous set and reset inputs checked (%s), %d synchronous ones left alone"
              % (top, total, kinds or "none", synchronous))
        for reason, sinks in sorted(problems.items()):
            more = " and %d more" % (len(sinks) - args.list) if len(sinks) > args.list else ""
            print("async_resets: ERROR %s drives %s%s" % (reason, ", ".join(sinks[:args.list]), more))
        bad = sum(len(sinks) for sinks in problems.values())
        print("async_resets: %s: %d asynchronous inputs on %d nets not driven by a register" % (path, bad, len(problems)))
        failed += 1 if problems else 0

    print("async_resets: %d of %d netlists failed" % (failed, len(args.netlists)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
