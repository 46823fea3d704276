# Placement regions of the upgrade image, applied by nextpnr before placement (--pre-place).
# The device's 156 multipliers sit in three rows that span its width. Without regions the
# two-layer combiner and the engines ahead of it spread their multipliers over the whole
# width, and routing does not converge. The data flow runs from the ADC pins on the left
# edge to the link pins on the right, so the front ends and FFTs take the left part, the
# combiner the right part, and the factor engine the middle. Coordinates are tiles.
import re

REGIONS = [
    # name, cell name pattern, x0, y0, x1, y1
    ("fft", r"u_datapath\.g_unit\[\d\]\.", 0, 0, 50, 95),
    ("cov", r"u_datapath\.u_cov\.", 0, 0, 60, 95),
    ("factor", r"u_datapath\.u_factor\.", 28, 0, 72, 95),
    ("combiner", r"u_datapath\.u_combiner\.", 52, 0, 126, 95),
]

PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "MULT18X18D", "DP16KD"}

for name, _, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    for name, pattern, *_ in REGIONS:
        if re.match(pattern, cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches region {name}")
