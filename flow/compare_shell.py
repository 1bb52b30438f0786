"""Check that both variants carry the same shell netlist, held in the same regions."""

import argparse
import json
import sys

from shell_regions import FABRIC, SHELL_REGIONS, foreign, free_cells, inside, region_of


def shell_module(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if list(modules) != ["encap_shell"]:
        raise SystemExit(f"compare_shell: ERROR {path} holds {sorted(modules)}, not the shell alone")
    module = modules["encap_shell"]
    for cell in module["cells"].values():
        cell.get("attributes", {}).pop("src", None)
    return module


def flat_cells(path, shell):
    with open(path) as handle:
        cells = json.load(handle)["modules"]["encap_top"]["cells"]
    found = {name[len("u_shell."):]: cell for name, cell in cells.items() if name.startswith("u_shell.")}
    problems = []
    for name, cell in shell["cells"].items():
        flat = found.get(name)
        if flat is None:
            problems.append(f"{name} missing")
        elif flat["type"] != cell["type"] or flat.get("parameters") != cell.get("parameters"):
            problems.append(f"{name} differs in type or parameters")
    for name in found.keys() - shell["cells"].keys():
        problems.append(f"{name} is not in the shell netlist")
    return len(found), problems


def netlist_glue(path):
    """Cells of the flattened netlist that carry a unit's name but belong to other logic"""
    with open(path) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
    logic = {"LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4"}
    users = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, set()).add((name, cell["type"] in logic))
    loads = {}
    for name, cell in top["cells"].items():
        if cell["type"] != "LUT4" or region_of(name) is None:
            continue
        loads[name] = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    loads[name] |= users.get(bit, set())
    foreign_cells = {name for name, cell in top["cells"].items()
                     if cell["type"] in logic and foreign(name, cell.get("attributes", {}).get("src", ""))}

    # Name each carry cell as nextpnr's packer splits it
    free = set()
    for name in free_cells(loads, foreign_cells):
        if top["cells"][name]["type"] == "CCU2C":
            free |= {f"{name}$CCU2_COMB0", f"{name}$CCU2_COMB1"}
        else:
            free.add(name)
    return free


def outside_regions(run, glue):
    """Shell cells of the run's placement dump that lie outside their region"""
    counts = {region: 0 for region in SHELL_REGIONS}
    outside = []
    with open(f"{run}/placement.csv") as handle:
        for line in handle:
            x, y, kind, name = line.rstrip("\n").split(",", 3)
            region = region_of(name) if kind in FABRIC and name not in glue else None
            if region is None:
                continue
            counts[region] += 1
            if not inside(region, int(x), int(y)):
                outside.append(f"{name} at x {x}, y {y}, outside {region}")
    return counts, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", nargs=2, required=True, metavar="DIR", help="synthesis folders of the two variants")
    parser.add_argument("--runs", nargs="*", default=[], metavar="DIR", help="place and route folders whose shell cells must lie in their regions")
    arguments = parser.parse_args()
    failed = False

    # Compare the shell netlists
    shells = [shell_module(f"{folder}/shell.json") for folder in arguments.synth]
    if shells[0] != shells[1]:
        print("compare_shell: ERROR the two shell netlists differ")
        failed = True
    else:
        print(f"compare_shell: shell netlists identical, {len(shells[0]['cells'])} cells")

    # Find the shell whole in each flattened netlist
    for folder, shell in zip(arguments.synth, shells):
        count, problems = flat_cells(f"{folder}/encap.json", shell)
        for problem in problems[:5]:
            print(f"compare_shell: ERROR {folder}: {problem}")
        failed |= bool(problems)
        print(f"compare_shell: {folder}: {count} shell cells in the flattened netlist, {len(problems)} problems")

    # Find the cells that the floorplan leaves free, the same in both variants
    glue = [netlist_glue(f"{folder}/encap.json") for folder in arguments.synth]
    if glue[0] != glue[1]:
        print(f"compare_shell: ERROR the variants leave different cells free: {sorted(glue[0] ^ glue[1])[:4]}")
        failed = True
    print(f"compare_shell: {len(glue[0])} cells named in a shell unit belong to other logic and stay free")

    # Check every run's shell cells against their regions
    for run in arguments.runs:
        try:
            with open(f"{run}/shell_glue.csv") as handle:
                run_glue = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            print(f"compare_shell: ERROR {run}: no list of free cells from the floorplan ({error})")
            failed = True
            continue
        if run_glue != glue[0]:
            print(f"compare_shell: ERROR {run}: the floorplan left other cells free than the netlist gives: "
                  f"{sorted(run_glue ^ glue[0])[:4]}")
            failed = True
        counts, outside = outside_regions(run, glue[0])
        empty = [region for region, count in counts.items() if count == 0]
        for problem in outside[:5]:
            print(f"compare_shell: ERROR {run}: {problem}")
        if empty:
            print(f"compare_shell: ERROR {run}: no shell cells placed in {', '.join(empty)}")
        failed |= bool(outside or empty)
        print(f"compare_shell: {run}: {sum(counts.values())} shell cells in their regions, {len(outside)} outside")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
