# Placement regions, applied by nextpnr before placement (--pre-place). flow/pnr.sh gives the
# image in FLOORPLAN_IMAGE. Coordinates are tiles: the fabric spans x 2-124 and y 2-93, the
# multiplier rows are y 10, 34 and 58, and the block RAM rows y 22, 46, 70 and 82. The ADC pins
# are on the left edge at rows 26 to 62.
#
# Both images. The four capture copies of the frame strobe are each held beside their ADC's pins,
# so that the untimed route from a copy to its capture unit's synchronizer stays short, and the
# middle stage of their chain from the strobe pin (x 126, y 89) is held halfway, so that no stage
# of the chain spans the device. Each of these regions names a single flip-flop and leaves the
# capture logic free. These flip-flops and the reset flip-flops below are bound to sites at their
# region's centre rather than constrained to it (Fixed flip-flops, below).
#
# Both images. The six reset flip-flops of each capture unit (reset_first and its five kept
# copies) are held in the same tiles as their unit's strobe copy. They have few connections, and
# without a region the upgrade's placer left single ones 40 to 100 tiles from their unit, which
# missed capture clocks on seeds 2 and 3 of the twenty-second release run (runs/48-release-r22).
# Only these six cells are held, because broader capture regions stalled the legaliser or slowed
# routing (runs/47-capture-regions).
#
# Upgrade only. The device's 156 multipliers sit in three rows that span its width. Without
# regions the two-layer combiner and the engines ahead of it spread their multipliers over the
# whole width and routing does not converge. The data flow runs from the ADC pins on the left
# edge to the link pins on the right, so the front ends and FFTs take the left part, the combiner
# the right part, and the factor engine the middle. Each region is one rectangle: the static
# placer's analytic phase does not see regions, and its strict legalisation did not finish when
# a region had tiles left out (logic from x 16 only, to keep the columns beside the ADC pins for
# the capture units) or was a small band beside the pins, or when the capture units had a
# region of their own beside the pins (x 0-15 or 0-20) inside the front-end region while the
# front ends' logic was held there too.
#
# Upgrade only, no capture regions. Without them the upgrade's capture units spread over half the
# device, and the reset's route to its 188 synchronous-reset loads missed capture 2 and 3 on
# seeds 3 and 4 of the twenty-first release run (runs/46-release-r21). Regions of x 0-40 and 20
# rows beyond each unit's pins legalised on all four seeds of that run's netlist, but its place
# and route was 17,000 to 33,500 arcs behind the run without them at the same routing time and
# had not finished after 90 minutes of routing (runs/47-capture-regions); regions of x 0-26 and
# 11 rows stalled the legaliser on two seeds. The capture unit instead splits its reset over
# five kept flip-flops, one per register group, and registers its lock event.
#
# The front-end/FFT and covariance regions hold only those units' multipliers and block RAMs;
# their logic is free. With their logic held in the left part too, the front ends took the
# slices beside the ADC pins, and single capture LUTs were placed 20 to 60 tiles from their
# flops (runs/27-release-r14). Placement-only runs of seeds 1 and 2 (the sixteenth run's
# netlist) legalised in about four minutes with these regions.
#
# Cells are assigned by instance. Flip-flops, RAM and multiplier cells carry the name of the
# register or memory they implement, which is that of their own unit. A LUT is named after the
# net it drives, which can be another unit's port or a net of the level above, so a LUT takes
# the unit of the registers that feed it, through up to three LUT levels, by majority. Cells
# that are placed together (a LUT and the flip-flop on its DI input, the LUTs of a wide-function
# mux, a carry chain, a distributed RAM) take one region as a group.
import os
import re
from collections import Counter

image = os.environ.get("FLOORPLAN_IMAGE")
if image not in ("ship", "upgrade"):
    raise RuntimeError(f"floorplan: FLOORPLAN_IMAGE is {image!r}, expected ship or upgrade")

# name, cell name pattern, x0, y0, x1, y1
REGIONS = [(f"strobe{adc}", rf"u_strobe_input\.g_capture\[{adc}\]\.", 2, y0, 15, y1)
           for adc, y0, y1 in ((1, 23, 33), (0, 35, 45), (2, 47, 56), (3, 57, 67))]
REGIONS.append(("strobe_middle", r"u_strobe_input\.capture_middle", 58, 56, 72, 76))
RESET_FLOPS = r"(reset_first|reset|reset_scan|reset_count|reset_write|reset_data)_TRELLIS_FF_Q$"
REGIONS += [(f"reset{adc}", rf"~g_adc\[{adc}\]\.u_capture\.{RESET_FLOPS}", 2, y0, 15, y1)
            for adc, y0, y1 in ((1, 23, 33), (0, 35, 45), (2, 47, 56), (3, 57, 67))]
SYNC_FLOPS = r"(u_strobe_sync\.stages|strobe_sync)_TRELLIS_FF_Q$"
REGIONS += [(f"sync{adc}", rf"~g_adc\[{adc}\]\.u_capture\.{SYNC_FLOPS}", 2, y0, 15, y1)
            for adc, y0, y1 in ((1, 23, 33), (0, 35, 45), (2, 47, 56), (3, 57, 67))]
if image == "upgrade":
    REGIONS += [
        ("fft", r"u_datapath\.g_unit\[\d\]\.", 0, 0, 50, 95),
        ("cov", r"u_datapath\.u_cov\.", 0, 0, 60, 95),
        ("factor", r"u_datapath\.u_factor\.", 28, 0, 72, 95),
        ("combiner", r"u_datapath\.u_combiner\.", 52, 0, 126, 95),
    ]

HARD_ONLY = {"fft", "cov"}              # regions that take only their units' hard blocks
FIXED_REGIONS = {name for name, *_ in REGIONS if name.startswith(("strobe", "reset", "sync"))}
RESET_REGIONS = {f"reset{adc}" for adc in range(4)}
RESET_FLOP_COUNT = 6                    # flip-flops held in each reset region
SYNC_REGIONS = {f"sync{adc}" for adc in range(4)}
SYNC_FLOP_COUNT = 2                     # both stages of the strobe synchronizer
HARD_BLOCKS = {"MULT18X18D", "DP16KD"}
SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D", "DP16KD"}
PLACED_TYPES = SEQUENTIAL | {"TRELLIS_COMB"}
FANIN_LEVELS = 3


# REGIONS
tiles = {name: [] for name, *_ in REGIONS}
for name, _, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
if REGIONS:
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        for name, _, x0, y0, x1, y1 in REGIONS:
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                tiles[name].append(bel)
for name, *_ in REGIONS:
    print(f"floorplan: region {name} has {len(tiles[name])} bels")
if not REGIONS:
    print(f"floorplan: no regions in the {image} image")


def region_by_name(cell_name):
    for name, pattern, *_ in REGIONS:
        if re.match(pattern, cell_name):
            return name
    return None


# ASSIGNMENT
cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell

region_of = {}
for cell_name, cell in cells.items():
    if cell.type in PLACED_TYPES:
        region_of[cell_name] = region_by_name(cell_name)


def comb_mode(cell):
    try:
        return str(cell.params["MODE"])
    except (KeyError, IndexError):
        return "LOGIC"


def is_logic(cell):
    return cell.type == "TRELLIS_COMB" and comb_mode(cell) == "LOGIC"


# PLACEMENT GROUPS
# Some cells are placed together: a LUT and the flip-flop or wide-function mux its output enters
# inside the slice, the cells of a carry chain, and a distributed RAM with its write port. Each
# group takes one region, that of most of its flip-flops by name, or else of most of its cells
# that have one. A group split between regions, or between a region and none, has no legal
# placement or only a rare one, and the static placer's strict legalisation then does not end.
GROUP_LINKS = {
    "F": ("DI", "F1", "FXA", "FXB"),
    "OFX": ("DI", "F1", "FXA", "FXB"),
    "FCO": ("FCI",),
}
RAM_OUTPUTS = ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO")
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


links = []
for cell_name, cell in cells.items():
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        continue
    for port_name, port in cell.ports:
        port_name = str(port_name)
        if port.net is None or (port_name not in GROUP_LINKS and port_name not in RAM_OUTPUTS):
            continue
        for user in port.net.users:
            if user.cell is None or user.cell.name not in cells:
                continue
            if port_name in RAM_OUTPUTS or str(user.port) in GROUP_LINKS[port_name]:
                links.append((cell_name, user.cell.name))
                parent[find(cell_name)] = find(user.cell.name)

groups = {}
for name in {name for link in links for name in link}:
    groups.setdefault(find(name), []).append(name)


def input_drivers(cell):
    for port_name, port in cell.ports:
        if port.net is None or str(port.type).split(".")[-1] not in ("PORT_IN", "0"):
            continue
        driver = port.net.driver
        if driver is not None and driver.cell is not None:
            yield driver.cell.name


def fanin_vote(cell_name):
    # Registers that reach the LUT through up to FANIN_LEVELS logic LUTs, by region
    votes, frontier, seen = Counter(), [cell_name], {cell_name}
    for _ in range(FANIN_LEVELS):
        following = []
        for name in frontier:
            for driver_name in input_drivers(cells[name]):
                if driver_name in seen or driver_name not in cells:
                    continue
                seen.add(driver_name)
                driver = cells[driver_name]
                if is_logic(driver):
                    following.append(driver_name)
                elif driver.type in PLACED_TYPES:
                    votes[region_by_name(driver_name)] += 1
        if votes:
            break
        frontier = following
    return votes


def majority(regions, fallback):
    votes = Counter(regions)
    best = max(votes.values())
    leaders = [region for region, count in votes.items() if count == best]
    return fallback if fallback in leaders or len(leaders) > 1 else leaders[0]


moved = Counter()


def assign(cell_name, chosen):
    if cells[cell_name].type == "TRELLIS_COMB" and chosen != region_of[cell_name]:
        moved[(region_of[cell_name], chosen)] += 1
    region_of[cell_name] = chosen


spans = Counter()
for members in groups.values():
    named = [name for name in members if region_by_name(name) is not None]
    flops = [name for name in named if cells[name].type == "TRELLIS_FF"]
    voters = flops or named
    chosen = majority([region_by_name(name) for name in voters], None) if voters else None
    spans[len({region_by_name(name) for name in members})] += 1
    for name in members:
        assign(name, chosen)
print(f"floorplan: {len(groups)} placement groups, largest {max((len(m) for m in groups.values()), default=0)} "
      f"cells, by the number of regions (none counted) their names span: {dict(sorted(spans.items()))}")

# Logic LUTs outside any group follow the registers that feed them
grouped = {name for members in groups.values() for name in members}
for cell_name, cell in cells.items():
    if not is_logic(cell) or cell_name in grouped:
        continue
    votes = fanin_vote(cell_name)
    if votes:
        assign(cell_name, majority(list(votes.elements()), region_of[cell_name]))

# Regions that hold only their units' block RAMs and multipliers: the logic is left free
for cell_name, region in list(region_of.items()):
    if region in HARD_ONLY and cells[cell_name].type not in HARD_BLOCKS:
        assign(cell_name, None)

# The reset and synchronizer regions hold their flip-flops only. A LUT that these flops feed stays
# free, and one that is placed with such a flop makes the link check below fail.
for cell_name, region in list(region_of.items()):
    if region in RESET_REGIONS | SYNC_REGIONS and cells[cell_name].type != "TRELLIS_FF":
        assign(cell_name, None)

# The packer may put the constant driver of a reset copy's data input in its slice, and that
# constant cell then goes with the flip-flop.
for a, b in links:
    if region_of.get(b) in RESET_REGIONS and a.startswith("$PACKER_") and region_of.get(a) is None:
        region_of[a] = region_of[b]

split = [(a, b) for a, b in links if region_of.get(a) != region_of.get(b)]
if split:
    a, b = split[0]
    raise RuntimeError(f"floorplan: {len(split)} placement links cross regions, first {a} "
                       f"({region_of.get(a)}) -> {b} ({region_of.get(b)})")

counts = Counter()
demand = Counter()
for cell_name, region in region_of.items():
    if region is not None:
        if region not in FIXED_REGIONS:
            ctx.constrainCellToRegion(cell_name, region)
        if region not in RESET_REGIONS | SYNC_REGIONS or cells[cell_name].type == "TRELLIS_FF":
            counts[region] += 1
        demand[(region, cells[cell_name].type)] += 1

# CAPACITY
# A region must hold its block RAMs and multipliers; the fill of its logic sites is printed.
supply = Counter()
for name, *_ in REGIONS:
    for bel in tiles[name]:
        supply[(name, ctx.getBelType(bel))] += 1
short = []
for (name, kind), count in sorted(demand.items()):
    print(f"floorplan: region {name}: {count} {kind} of {supply[(name, kind)]} sites "
          f"({100.0 * count / max(supply[(name, kind)], 1):.0f}%)")
    if kind in ("DP16KD", "MULT18X18D") and count > supply[(name, kind)]:
        short.append(f"{name} needs {count} {kind} and has {supply[(name, kind)]}")
# The regions overlap, so their hard blocks are also counted together: every constrained block
# RAM or multiplier needs a site in the union of the regions.
for kind in ("DP16KD", "MULT18X18D"):
    union = {bel for name, *_ in REGIONS for bel in tiles[name] if ctx.getBelType(bel) == kind}
    needed = sum(count for (name, cell_kind), count in demand.items() if cell_kind == kind)
    print(f"floorplan: all regions: {needed} {kind} of {len(union)} sites")
    if needed > len(union):
        short.append(f"the regions together need {needed} {kind} and have {len(union)}")
if short:
    raise RuntimeError("floorplan: " + "; ".join(short))

for (named, chosen), count in sorted(moved.items(), key=lambda item: -item[1]):
    print(f"floorplan: {count} LUTs named for {named or 'no region'} go to {chosen or 'no region'} "
          f"with their slice group or by their inputs")
for name, *_ in REGIONS:
    print(f"floorplan: {counts[name]} cells in region {name}")
    if counts[name] == 0:
        raise RuntimeError(f"floorplan: no cell is assigned to region {name}")
    if name in RESET_REGIONS and counts[name] != RESET_FLOP_COUNT:
        raise RuntimeError(f"floorplan: region {name} holds {counts[name]} cells, expected "
                           f"the {RESET_FLOP_COUNT} reset flip-flops of its capture unit")
    if name in SYNC_REGIONS and counts[name] != SYNC_FLOP_COUNT:
        raise RuntimeError(f"floorplan: region {name} holds {counts[name]} cells, expected "
                           f"the {SYNC_FLOP_COUNT} strobe synchronizer flip-flops of its capture unit")


# FIXED FLIP-FLOPS
# The strobe copies, the middle strobe stage and the reset flip-flops of each capture unit are not
# left to the placer inside their regions: each is bound to a site in a logic tile at its region's
# centre, in both placements. Every flip-flop of a tile shares the tile's clock and LSR net, and
# the static placer's strict legalisation only rips up the one cell on the site it tries, so a
# cell held to a few tiles whose flip-flops all belong to other clock or reset nets is never
# placed and the legalisation does not end. That stalled four of the eight first placements of
# the netlist with the datapath reset tree and one second placement before it. A bound cell is not
# legalised. Each clock and LSR pair takes a tile of its own: the strobe copy (datapath clock, no
# reset), reset_first (capture clock, the capture reset) and its five copies (capture clock,
# reset_first).
CONSTANT_LUTS = ("$PACKER_GND", "$PACKER_VCC")


def fixed_groups():
    """(region, [cell names]) per tile to fill, in the order the tiles are taken."""
    by_region = {}
    for cell_name, region in region_of.items():
        if region in FIXED_REGIONS and cells[cell_name].type == "TRELLIS_FF":
            by_region.setdefault(region, []).append(cell_name)
    order = []
    for name, *_ in REGIONS:
        if name not in FIXED_REGIONS:
            continue
        members = sorted(by_region.get(name, []))
        if name in RESET_REGIONS:
            first = [cell for cell in members if re.search(r"\.reset_first_TRELLIS_FF_Q$", cell)]
            order.append((name, first))
            order.append((name, [cell for cell in members if cell not in first]))
        else:
            order.append((name, members))
    return order


def bind_fixed_flops():
    ff_sites = {}
    comb_bels = {}
    for bel in ctx.getBels():
        bel_type = str(ctx.getBelType(bel))
        if bel_type == "TRELLIS_FF":
            loc = ctx.getBelLocation(bel)
            ff_sites.setdefault((loc.x, loc.y), []).append((loc.z, bel))
        elif bel_type == "TRELLIS_COMB":
            comb_bels[str(bel)] = bel
    region_box = {name: (x0, y0, x1, y1) for name, _, x0, y0, x1, y1 in REGIONS}
    fixed = {name for _, members in fixed_groups() for name in members}
    # The packer gives the flip-flops of a constant their data on M, except one per constant, which
    # keeps the constant's LUT on DI and so shares that LUT's slice. Which flip-flop it is changes
    # with the netlist; if it is a fixed one, the constant's LUT is fixed beside it.
    partner = {}
    linked = []
    for a, b in links:
        if b in fixed and a in CONSTANT_LUTS and cells[a].type == "TRELLIS_COMB":
            partner[b] = a
        elif a in fixed or b in fixed:
            linked.append((a, b))
    if linked:
        raise RuntimeError(f"floorplan: {linked[0][1]} is placed with {linked[0][0]} in its slice, "
                           f"so it cannot be fixed alone")
    used = set()
    for region, members in fixed_groups():
        if not members:
            raise RuntimeError(f"floorplan: no flip-flop to fix in region {region}")
        x0, y0, x1, y1 = region_box[region]
        cx, cy = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        candidates = sorted((abs(x - cx) + abs(y - cy), x, y) for (x, y), bels in ff_sites.items()
                            if x0 <= x <= x1 and y0 <= y <= y1 and (x, y) not in used
                            and len(bels) >= len(members))
        if not candidates:
            raise RuntimeError(f"floorplan: no free logic tile in region {region}")
        _, x, y = candidates[0]
        used.add((x, y))
        bels = [bel for _, bel in sorted(ff_sites[(x, y)], key=lambda item: str(item[1]))]
        bound = list(members)
        for cell_name, bel in zip(members, bels):
            ctx.bindBel(bel, cells[cell_name], STRENGTH_USER)
            if cell_name in partner:
                comb_bel = comb_bels[str(bel).replace(".FF", ".K")]
                ctx.bindBel(comb_bel, cells[partner[cell_name]], STRENGTH_USER)
                bound.append(partner[cell_name])
                print(f"floorplan: {partner[cell_name]} fixed at {comb_bel} with {cell_name}")
        invalid = [name for name in bound if not ctx.isBelLocationValid(cells[name].bel, False)]
        if invalid:
            raise RuntimeError(f"floorplan: {invalid[0]} on an invalid site in tile ({x}, {y})")
        print(f"floorplan: {len(members)} flip-flops of region {region} fixed in tile ({x}, {y})")


bind_fixed_flops()


# HARD BLOCKS
# With FLOORPLAN_FIRST_PLACEMENT set to a placed netlist of the same netlist and seed, every
# multiplier and block RAM is given a fixed site before placement. Each block goes to the site
# that is closest to the logic it connects to in that first placement, all blocks of a type at
# once by a minimum-cost assignment, inside its region where it has one. The static placer
# otherwise legalises these blocks one at a time while its logic is still overlapped, and a
# block whose row is full near its solver position is moved to the nearest free site in any
# direction, up to the far side of the device.
HARD_TYPES = ("MULT18X18D", "DP16KD")
SKIP_FANOUT = 64                        # clock, reset and constant nets do not pull a block


def min_cost_assignment(cost):
    """Column for each row of cost (rows <= columns) with the least total, by shortest paths."""
    import numpy as np
    rows, columns = cost.shape
    row_price = np.zeros(rows + 1)
    column_price = np.zeros(columns + 1)
    owner = np.zeros(columns + 1, dtype=int)
    way = np.zeros(columns + 1, dtype=int)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        reach = np.full(columns + 1, np.inf)
        done = np.zeros(columns + 1, dtype=bool)
        while True:
            done[column] = True
            current = owner[column]
            reduced = cost[current - 1] - row_price[current] - column_price[1:]
            open_columns = ~done[1:]
            better = open_columns & (reduced < reach[1:])
            reach[1:][better] = reduced[better]
            way[1:][better] = column
            candidates = np.where(open_columns, reach[1:], np.inf)
            following = int(np.argmin(candidates)) + 1
            step = candidates[following - 1]
            row_price[owner[done]] += step
            column_price[done] -= step
            reach[1:][open_columns] -= step
            column = following
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = np.zeros(rows, dtype=int)
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def place_hard_blocks(path):
    import json
    import numpy as np
    with open(path) as handle:
        first = json.load(handle)
    module = next(m for m in first["modules"].values() if m.get("cells"))
    position = {}
    for cell_name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        found = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if found:
            position[cell_name] = (int(found.group(1)), int(found.group(2)))
    del first, module

    sites = {kind: [] for kind in HARD_TYPES}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in sites:
            loc = ctx.getBelLocation(bel)
            sites[kind].append((bel, loc.x, loc.y))

    region_box = {name: (x0, y0, x1, y1) for name, _, x0, y0, x1, y1 in REGIONS}
    for kind in HARD_TYPES:
        blocks = sorted(name for name, cell in cells.items() if cell.type == kind)
        missing = [name for name in blocks if name not in position]
        if missing:
            raise RuntimeError(f"floorplan: {path} does not place {len(missing)} {kind} cells, "
                               f"first {missing[0]}; it must come from the same netlist")
        site_x = np.array([x for _, x, _ in sites[kind]], dtype=float)
        site_y = np.array([y for _, _, y in sites[kind]], dtype=float)
        cost = np.zeros((len(blocks), len(site_x)))
        before = 0.0
        for index, name in enumerate(blocks):
            # Bounding box of every other pin of each net, at its first position
            boxes = []
            for _, port in cells[name].ports:
                net = port.net
                if net is None or net.driver.cell is None or len(net.users) > SKIP_FANOUT:
                    continue
                # The users are walked in a plain loop: a comprehension cannot iterate them
                ends = [net.driver.cell.name]
                for user in net.users:
                    if user.cell is not None:
                        ends.append(user.cell.name)
                points = [position[end] for end in ends if end != name and end in position]
                if points:
                    xs, ys = zip(*points)
                    boxes.append((min(xs), max(xs), min(ys), max(ys)))
            if boxes:
                x0, x1, y0, y1 = (np.array(column, dtype=float)[:, None] for column in zip(*boxes))
                cost[index] = (np.maximum(0, x0 - site_x) + np.maximum(0, site_x - x1) +
                               np.maximum(0, y0 - site_y) + np.maximum(0, site_y - y1)).sum(axis=0)
                fx, fy = position[name]
                before += float((np.maximum(0, x0 - fx) + np.maximum(0, fx - x1) +
                                 np.maximum(0, y0 - fy) + np.maximum(0, fy - y1)).sum())
            region = region_of.get(name)
            if region is not None:
                rx0, ry0, rx1, ry1 = region_box[region]
                outside = (site_x < rx0) | (site_x > rx1) | (site_y < ry0) | (site_y > ry1)
                cost[index][outside] = 1e9
        chosen = min_cost_assignment(cost)
        after = float(cost[np.arange(len(blocks)), chosen].sum())
        if after >= 1e9:
            raise RuntimeError(f"floorplan: no assignment of the {kind} cells inside their regions")
        for index, name in enumerate(blocks):
            bel = sites[kind][chosen[index]][0]
            ctx.bindBel(bel, cells[name], STRENGTH_USER)
        invalid = [name for name in blocks if not ctx.isBelLocationValid(cells[name].bel, False)]
        if invalid:
            raise RuntimeError(f"floorplan: {len(invalid)} {kind} cells on invalid sites, first {invalid[0]}")
        print(f"floorplan: {len(blocks)} {kind} cells fixed on {len(site_x)} sites, wire length to "
              f"their logic {before:.0f} tiles in the first placement, {after:.0f} on the fixed sites")


first_placement = os.environ.get("FLOORPLAN_FIRST_PLACEMENT")
if first_placement:
    place_hard_blocks(first_placement)
