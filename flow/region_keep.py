# Run by nextpnr after placement and before routing, with ctx in scope.
# nextpnr's annealing refinement swaps two cells after testing the region of
# the cell that it moves, but not of the cell that it displaces, so a cell
# that flow/floorplan.py keeps in a region can be pushed out of it by an
# unconstrained neighbour. This script moves every such cell back to the
# nearest free bel of its type inside its region where the slice stays legal,
# and prints each move, also into the file named by REGION_KEEP_TXT. It stops
# nextpnr when a cell finds no such bel or is joined to its slice by a
# dedicated path (carry, or a flip-flop fed by the LUT beside it), which it
# does not move alone.
# flow/region_usage.py checks the routed placement afterwards.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_usage import UsageError, inside, read_floorplan  # noqa: E402

RECORD = os.environ.get("REGION_KEEP_TXT")
FLOORPLAN = os.environ.get("FLOORPLAN", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py"))


def say(line):
    print(f"region_keep: {line}")
    if RECORD:
        with open(RECORD, "a") as handle:
            handle.write(line + "\n")


def location(bel):
    where = ctx.getBelLocation(bel)
    return where.x, where.y, where.z


def tied(cell):
    # nextpnr's packer feeds a flip-flop from the LUT beside it through DI and
    # from anywhere else through M. A flip-flop on DI, the LUT that drives it and
    # a carry half are joined to their slice and cannot move alone.
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if cell.type == "TRELLIS_FF" and port_name == "DI":
            return f"it takes its data from {net.driver.cell.name} through DI"
        if cell.type == "TRELLIS_COMB" and port_name in ("FCI", "FCO"):
            return f"its carry port {port_name} is in use"
        if cell.type == "TRELLIS_COMB":
            for user in net.users:
                if user.cell is not cell and user.cell.type == "TRELLIS_FF" and user.port == "DI":
                    return f"it feeds {user.cell.name} through DI"
    return None


def keep():
    cells = {}
    for name, cell in ctx.cells:  # nextpnr's iterator cannot feed a comprehension
        cells[name] = cell
    regions, constraints = read_floorplan(FLOORPLAN, list(cells), require_region=False)
    if not constraints:
        say("no cell is constrained to a region")
        return 0
    strays = []
    for name, region in sorted(constraints.items()):
        cell = cells[name]
        if cell.bel is None:
            raise UsageError(f"{name} is not placed")
        x, y, _ = location(cell.bel)
        if not inside(regions[region], x, y):
            strays.append((name, region))
    if not strays:
        say("every constrained cell lies in its region")
        return 0

    kinds = {cells[name].type for name, _ in strays}
    sites = {kind: [] for kind in kinds}
    for bel in ctx.getBels():  # a plain loop: the range cannot feed a comprehension
        kind = ctx.getBelType(bel)
        if kind in sites:
            sites[kind].append((bel, location(bel)))

    for name, region in strays:
        cell = cells[name]
        reason = tied(cell)
        if reason is not None:
            raise UsageError(f"{name} lies outside {region} and cannot move alone: {reason}")
        old = cell.bel
        strength = cell.belStrength
        ox, oy, _ = location(old)
        box = regions[region]
        candidates = sorted(((abs(x - ox) + abs(y - oy), x, y, z, bel)
                             for bel, (x, y, z) in sites[cell.type] if inside(box, x, y)), key=lambda entry: entry[:4])
        ctx.unbindBel(old)
        if not ctx.isBelLocationValid(old, False):
            raise UsageError(f"taking {name} out of ({ox},{oy}) leaves that slice illegal")
        for _, x, y, z, bel in candidates:
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                say(f"moved {name} from ({ox},{oy}) into {region} at ({x},{y},{z})")
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, strength)
            raise UsageError(f"no legal free {cell.type} bel in {region} for {name}")
    say(f"moved {len(strays)} cells back into their regions")
    return 0


try:
    keep()
except UsageError as error:
    say(str(error))
    sys.exit(1)
