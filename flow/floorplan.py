# Floorplan of both variants

import os
import re
import sys

sys.path.insert(0, "flow")
from shell_regions import FABRIC, SHELL_REGIONS, foreign, free_cells, region_of  # noqa: E402

MIDDLE_ROWS = (46, 70)

# Only the table is placed when FLOORPLAN_SCOPE is "table", for the chain
# core timed out of context
SCOPE = os.environ.get("FLOORPLAN_SCOPE", "full")

# Outer-row sites for each RAM owner, as (row, lowest x, highest x)
# The egress FIFOs take the rightmost block RAM columns (x 111 to 120) of
# the outer rows, nearest the transmitter and its bank 2 and 3 pins, which
# run down the right edge from row 17 to row 92.
OUTER_SITES = [
    ("u_shell.u_ingress_fifo.", 82, 14, 20),
    ("u_core.u_dispatcher.", 82, 24, 38),
    ("u_shell.g_lane_fifo[0].", 22, 111, 118),
    ("u_shell.g_lane_fifo[1].", 82, 114, 120),
    ("u_shell.u_order_fifo.", 22, 120, 120),
    ("u_core.g_lane[0].", 22, 40, 90),
    ("u_core.g_lane[1].", 82, 40, 90),
]

# QSPI port region next to its bank 7 pins, the shell's host region
QSPI_REGION = SHELL_REGIONS["host"][0]
QSPI_SOURCES = ("rtl/shell/qspi_slave.sv",)

# Source side of the egress to core count crossings, beside the merger
COUNT_REGION = (104, 36, 124, 68)
COUNT_SOURCE = "rtl/lib/count_sync.sv"
EGRESS_CLOCK = "clk_egress"

# Synchronizers of the ing_fc hold sources and the room flag, into the ingress domain
HOLD_SYNCS = re.compile(r"u_shell\.(u_core_reset_sync|u_egress_reset_sync|u_egress_held_sync|u_eg_fc_sync|u_recall_sync|u_room_sync)\.stages")
HOLD_SYNC_SOURCE = "rtl/lib/sync_bit.sv"

# Ingress side of the counts that leave the ingress domain
INGRESS_CLOCK = "clk_ingress"
INGRESS_COUNTS = re.compile(r"u_shell\.u_\w+_sync\.(source_reset\.|count_gray)")
INGRESS_COUNT_SOURCES = ("rtl/lib/count_sync.sv", "rtl/lib/crossing_reset.sv")

TABLE_BLOCK = re.compile(r"(?:.*\.)?table_banks\.bank\[(\d+)\]\.word\[(\d+)\]\.slice\[(\d+)\]\.block$")

# Words of each middle row from left to right, the pointer word just right
# of the middle of row 46 beside its prefetch engines. The write register
# shifts the coded words through the rows in this order. With the pointer
# word left of the middle, its bank select shared the hottest tiles of the
# die with the dispatcher's payload bus and the write register.
ROW_WORDS = {46: (2, 1, 0, 3), 70: (6, 4, 5, 7)}


def cell_path(name):
    return name.replace("\\", "")


# Collect the block RAM sites by row
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))
for row in sites.values():
    row.sort()

# Collect the block RAM cells by owner
table_rams = {}
outer_rams = {prefix: [] for prefix, *_ in OUTER_SITES}
others = []
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    path = cell_path(name)
    match = TABLE_BLOCK.match(path)
    if match:
        bank, word, half = (int(group) for group in match.groups())
        table_rams[(word, half, bank)] = name
        continue
    owner = next((prefix for prefix, *_ in OUTER_SITES if path.startswith(prefix)), None)
    (outer_rams[owner] if owner else others).append(name)

if SCOPE != "table" and others:
    raise RuntimeError(f"block RAMs without a site rule: {sorted(others)[:4]}")
expected = {(word, half, bank) for words in ROW_WORDS.values() for word in words for half in (0, 1) for bank in range(6)}
if set(table_rams) != expected:
    raise RuntimeError(f"table has {len(table_rams)} blocks named by bank, word and slice, expected {len(expected)}")

# Place each row's words side by side, each row centred
# A word's twelve blocks stay together, slice by slice with the six banks
# side by side, so its bank select and syndrome are taken locally. In bank
# order every one of the 576 write and select nets would span both rows.
pointer_blocks = {table_rams[(0, half, bank)] for half in (0, 1) for bank in range(6)}
for row, words in ROW_WORDS.items():
    names = [table_rams[(word, half, bank)] for word in words for half in (0, 1) for bank in range(6)]
    if len(names) > len(sites[row]):
        raise RuntimeError(f"table needs {len(names)} block RAMs in row {row}, which holds {len(sites[row])}")
    spare = len(sites[row]) - len(names)
    placed = list(zip(names, sites[row][spare // 2:]))
    for name, (_, bel) in placed:
        ctx.cells[name].setAttr("BEL", bel)
    pointer = [x for name, (x, _) in placed if name in pointer_blocks]
    if pointer:
        print(f"floorplan: pointer word blocks in row {row} at x {min(pointer)}..{max(pointer)}, "
              f"row x {sites[row][0][0]}..{sites[row][-1][0]}")

print(f"floorplan: table {len(table_rams)} block RAMs in rows {MIDDLE_ROWS}, words {ROW_WORDS}")
if SCOPE == "table" and others:
    raise RuntimeError(f"block RAMs outside the table out of context: {sorted(others)[:4]}")

# Place the shell's block RAMs and regions, full design only
if SCOPE != "table":
    # Give every other owner the free outer-row sites nearest its span
    taken = set()
    for prefix, row, low, high in OUTER_SITES:
        free = [bel for x, bel in sites[row] if low <= x <= high and bel not in taken]
        names = sorted(outer_rams[prefix])
        if len(names) > len(free):
            raise RuntimeError(f"{prefix} needs {len(names)} block RAMs, row {row} x {low}..{high} has {len(free)} free")
        for name, bel in zip(names, free):
            ctx.cells[name].setAttr("BEL", bel)
            taken.add(bel)
        print(f"floorplan: {prefix} {len(names)} block RAMs in row {row}")

    # Hold the QSPI port by its pins
    # Regions hold only a few hundred registers here, because the strict
    # legaliser of nextpnr 0.11 stalls when thousands of cells are held away
    # from where global placement leaves them. The register file is left free,
    # because held by bank 7 it drags the table write sequencer after its
    # staging bits, which adds to the congestion.
    ctx.createRectangularRegion("qspi", *QSPI_REGION)
    qspi_cells = 0
    for name, cell in ctx.cells:
        if cell.type not in FABRIC or "src" not in cell.attrs:
            continue
        # Take a cell by its source lines, because synthesis names many
        # registers after the top-level nets that they drive
        files = {part.split(":")[0] for part in str(cell.attrs["src"]).split("|") if part.startswith("rtl/")}
        if files and files <= set(QSPI_SOURCES):
            ctx.constrainCellToRegion(name, "qspi")
            qspi_cells += 1
    if qspi_cells == 0:
        raise RuntimeError(f"no registers from {QSPI_SOURCES} for the QSPI region")
    print(f"floorplan: {qspi_cells} QSPI port registers in x {QSPI_REGION[0]}..{QSPI_REGION[2]}, y {QSPI_REGION[1]}..{QSPI_REGION[3]}")

    # Hold the egress side of each count crossing by its counter
    # Without this the gray registers, and the egress counters behind them,
    # are pulled towards the dispatcher on the far side of the die.
    ctx.createRectangularRegion("counts", *COUNT_REGION)
    count_cells = 0
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or "src" not in cell.attrs or "CLK" not in cell.ports:
            continue
        clock = cell.ports["CLK"].net
        if COUNT_SOURCE in str(cell.attrs["src"]) and clock is not None and EGRESS_CLOCK in clock.name:
            ctx.constrainCellToRegion(name, "counts")
            count_cells += 1
    if count_cells == 0:
        raise RuntimeError(f"no {EGRESS_CLOCK} registers from {COUNT_SOURCE} for the count region")
    print(f"floorplan: {count_cells} count crossing registers in x {COUNT_REGION[0]}..{COUNT_REGION[2]}, y {COUNT_REGION[1]}..{COUNT_REGION[3]}")

    # Fix the shell where another run placed it
    # Both variants share one shell netlist, so a shell placed in one run can
    # be fixed cell by cell in the other, and the shell sits in the same sites.
    shell_bels = os.environ.get("SHELL_BELS")
    if shell_bels:
        fixed = missing = 0
        names = set()
        for name, _ in ctx.cells:
            names.add(name)
        with open(shell_bels) as handle:
            for line in handle:
                name, bel = line.rstrip("\n").rsplit(",", 1)
                if name not in names:
                    missing += 1
                    continue
                ctx.cells[name].setAttr("BEL", bel)
                fixed += 1
        shell_cells = sum(1 for name in names if name.startswith("u_shell."))
        if fixed == 0 or fixed != shell_cells:
            raise RuntimeError(f"shell placement {shell_bels} fixes {fixed} of {shell_cells} shell cells, {missing} names not in this design")
        print(f"floorplan: {fixed} shell cells fixed from {shell_bels}")

    # Hold the shell units in their strip regions, with the core left free
    # The regions are the same in both variants, and they take only shell
    # cells, which the legaliser of nextpnr 0.11 completes. SHELL_REGIONS=0
    # leaves them out.
    if os.environ.get("SHELL_REGIONS", "1") == "1":
        # Find the cells that carry a unit's name but belong to other logic
        loads = {}
        for name, cell in ctx.cells:
            if cell.type != "TRELLIS_COMB" or region_of(name) is None:
                continue
            try:
                mode = str(cell.params["MODE"])
            except KeyError:
                mode = "LOGIC"
            if mode != "LOGIC":
                continue
            driven = set()
            for _, port in cell.ports:
                net = port.net
                if net is not None and net.driver.cell is not None and net.driver.cell.name == name:
                    driven.update((user.cell.name, user.cell.type in FABRIC)
                                  for user in list(net.users) if user.cell is not None)
            loads[name] = driven
        foreign_cells = set()
        for name, cell in ctx.cells:
            if cell.type in FABRIC and "src" in cell.attrs and foreign(name, cell.attrs["src"]):
                foreign_cells.add(name)
        glue = free_cells(loads, foreign_cells)
        glue_path = os.environ.get("SHELL_GLUE_OUT")
        if glue_path:
            with open(glue_path, "w") as handle:
                handle.writelines(f"{name}\n" for name in sorted(glue))
        print(f"floorplan: {len(glue)} cells named in a shell unit belong to other logic and stay free, {len(foreign_cells)} of them registers")

        held = {region: 0 for region in SHELL_REGIONS}
        for region, (box, _) in SHELL_REGIONS.items():
            ctx.createRectangularRegion(f"shell_{region}", *box)
        for name, cell in ctx.cells:
            region = region_of(name) if cell.type in FABRIC and name not in glue else None
            if region is not None:
                ctx.constrainCellToRegion(name, f"shell_{region}")
                held[region] += 1
        for region, count in held.items():
            if count == 0:
                raise RuntimeError(f"no shell cells for the {region} region")
            print(f"floorplan: {count} shell cells held in the {region} region {SHELL_REGIONS[region][0]}")

        # Hold the synchronizers of the ing_fc hold sources in the ingress strip
        # Left free, each first stage sat by its source on the far side of the
        # die, and the ingress reset reached its reset input through 6.6 to
        # 7.4 ns of route. The level itself may take three ingress cycles.
        synchronizers = 0
        for name, cell in ctx.cells:
            if cell.type != "TRELLIS_FF" or "src" not in cell.attrs or not HOLD_SYNCS.match(cell_path(name)):
                continue
            if HOLD_SYNC_SOURCE in str(cell.attrs["src"]):
                ctx.constrainCellToRegion(name, "shell_ingress")
                synchronizers += 1
        if synchronizers == 0:
            raise RuntimeError("no ing_fc hold source synchronizers for the ingress region")
        print(f"floorplan: {synchronizers} ing_fc hold source synchronizer registers held in the ingress region")

        # Hold the ingress side of each count crossing out of the ingress domain
        # Left free, the frame start count's side sat by the dispatcher, and the
        # ingress reset reached the synchronous term of its reset handshake
        # through 5.6 to 6.6 ns of route. The gray bits may take up to an
        # ingress period of skew on their way to the core.
        count_sources = 0
        for name, cell in ctx.cells:
            if cell.type != "TRELLIS_FF" or "src" not in cell.attrs or "CLK" not in cell.ports:
                continue
            clock = cell.ports["CLK"].net
            if clock is None or INGRESS_CLOCK not in clock.name or not INGRESS_COUNTS.match(cell_path(name)):
                continue
            if any(source in str(cell.attrs["src"]) for source in INGRESS_COUNT_SOURCES):
                ctx.constrainCellToRegion(name, "shell_ingress")
                count_sources += 1
        if count_sources == 0:
            raise RuntimeError("no ingress side count crossing registers for the ingress region")
        print(f"floorplan: {count_sources} ingress side count crossing registers held in the ingress region")
