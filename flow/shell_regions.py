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


def glue_cells(loads):
    """Logic LUTs named in a region unit whose every load is logic outside that unit

    loads maps the name of each plain LUT to its loads, as pairs of a cell
    name and whether that cell is a logic cell. Synthesis names a LUT after
    one of the nets around it, so a LUT that only drives shell glue or
    another unit can carry a unit's name. Such a LUT is left free, because
    the placer pulls it to its loads and nextpnr 0.11 then legalises it just
    outside the region. A LUT that drives an I/O cell or a block RAM stays
    with its unit.
    """
    glue = set()
    for name, driven in loads.items():
        region = region_of(name)
        if region is None or not driven:
            continue
        if all(logic and region_of(load) != region for load, logic in driven):
            glue.add(name)
    return glue
