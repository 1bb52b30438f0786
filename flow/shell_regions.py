"""Shell regions of the floorplan, shared by the floorplan and its checks."""

# Logic cells that a region holds
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# Region name, box as (x0, y0, x1, y1) in tiles, and the shell units it holds
# The register file and the host bridge stay free. Held by bank 7, their
# 512-bit table staging registers crowd the routing where it meets the
# table in row 46.
SHELL_REGIONS = {
    "ingress": ((1, 50, 20, 93), ("u_shell.u_link_rx.", "u_shell.u_ingress_io.")),
    "egress": ((100, 18, 125, 90), ("u_shell.u_link_tx.", "u_shell.u_merger.", "u_shell.u_egress_io.")),
    "sram": ((25, 1, 50, 34), ("u_shell.u_counters.",)),
    "host": ((1, 34, 12, 50), ("u_shell.u_qspi.",)),
}


def region_of(name):
    """Region that holds a cell, by its name, or None"""
    for region, (_, prefixes) in SHELL_REGIONS.items():
        if name.startswith(prefixes):
            return region
    return None


def inside(region, x, y):
    """Whether tile x, y lies in a region's box"""
    x0, y0, x1, y1 = SHELL_REGIONS[region][0]
    return x0 <= x <= x1 and y0 <= y <= y1


# Shell sources of each region's units
# A register whose source is another shell file carries a unit's name only
# because synthesis named it after a net of that unit.
UNIT_FILES = {
    "ingress": {"link_rx.sv", "ingress_io.sv", "crc32.sv"},
    "egress": {"link_tx.sv", "merger.sv", "egress_io.sv", "crc32.sv"},
    "sram": {"counter_shell.sv", "sram_ctrl.sv"},
    "host": {"qspi_slave.sv"},
}


def foreign(name, src):
    """Whether a cell named in a region unit comes from another shell file"""
    region = region_of(name)
    files = {part.split(":")[0].rsplit("/", 1)[-1] for part in str(src).split("|") if part.startswith("rtl/shell/")}
    return region is not None and bool(files - UNIT_FILES[region])


def free_cells(loads, foreign_cells):
    """Cells named in a region unit that the floorplan leaves free

    loads maps the name of each plain LUT to its loads, as pairs of a cell
    name and whether that cell is a logic cell. Synthesis names a LUT after
    one of the nets around it, so a LUT, or a chain of LUTs, that only feeds
    shell glue or another unit can carry a unit's name, and so can a
    register of another shell file (foreign_cells). Such cells are left
    free, because the placer pulls them to their loads and nextpnr 0.11 then
    legalises them just outside the region. A LUT that drives an I/O cell, a
    block RAM or a register of its unit stays with its unit.
    """
    free = set(foreign_cells)
    changed = True
    while changed:
        changed = False
        for name, driven in loads.items():
            region = region_of(name)
            if name in free or region is None or not driven:
                continue
            if all(logic and (region_of(load) != region or load in free) for load, logic in driven):
                free.add(name)
                changed = True
    return free
