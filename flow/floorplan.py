import os
import re

# block ram and multiplier sites by row
sites = {"MULT18X18D": {}, "DP16KD": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].setdefault(location.y, []).append((location.x, bel))
for rows in sites.values():
    for row in rows.values():
        row.sort()

multiplier_rows = sorted(sites["MULT18X18D"])
ram_rows = sorted(sites["DP16KD"])
slice_count = 4

# each stream slice takes a quarter of every row, so a slice stays in one vertical strip of the die
def strip(kind, y, slice_index):
    row = sites[kind][y]
    share = len(row) // slice_count
    return [bel for _, bel in row[slice_index * share:(slice_index + 1) * share]]

# entries 0 and 1 above the first ram row, the lms alone between the ram rows, entries 2 and 3 below them
# the lms has three multipliers for the updates and four for the projection of a switch
entry_row = {0: multiplier_rows[0], 1: multiplier_rows[0], 2: multiplier_rows[2], 3: multiplier_rows[2]}
lms_row = multiplier_rows[1]

# Copies 2 and 3 of the right-hand slices go to the third ram row, which leaves the right half of the
# middle row to the trace and ethernet units. The left half of the third row stays with the receive link.
def copy_row(copy, slice_index):
    if copy < 2:
        return ram_rows[0]
    return ram_rows[1] if slice_index < 2 else ram_rows[2]

# the core's instance path, empty when the core is placed out of context
core = re.escape(os.environ.get("FLOORPLAN_CORE", "u_core."))
entry_multiplier = re.compile(core + r"slices\[(\d)\]\.slice\.entries\[(\d)\]\.entry\.op_x([dsr])\[(\d)\]")
lms_multiplier = re.compile(core + r"slices\[(\d)\]\.slice\.lms\.(op_\d|product_[iq])")
history_block = re.compile(core + r"slices\[(\d)\]\.slice\.history\.copies\[(\d)\]\.ram\.rows\[(\d+)\]\.columns\[(\d+)\]")

groups = {}
for name, cell in ctx.cells:
    if cell.type not in sites:
        continue
    match = entry_multiplier.match(name)
    if match:
        slice_index, entry = int(match[1]), int(match[2])
        key = ("MULT18X18D", entry_row[entry], slice_index)
        groups.setdefault(key, []).append(((entry, match[3], int(match[4])), name))
        continue
    match = lms_multiplier.match(name)
    if match:
        key = ("MULT18X18D", lms_row, int(match[1]))
        groups.setdefault(key, []).append(((9, match[2], 0), name))
        continue
    match = history_block.match(name)
    if match:
        slice_index, copy = int(match[1]), int(match[2])
        key = ("DP16KD", copy_row(copy, slice_index), slice_index)
        groups.setdefault(key, []).append(((copy, int(match[3]), int(match[4])), name))

# the search multipliers and any block not named above are left to the placer
placed = 0
for (kind, y, slice_index), members in sorted(groups.items()):
    free = [bel for bel in strip(kind, y, slice_index) if ctx.checkBelAvail(bel)]
    members.sort()
    if len(members) > len(free):
        raise RuntimeError(f"floorplan: {len(members)} {kind} of slice {slice_index} for {len(free)} sites in row {y}")
    for (_, name), bel in zip(members, free):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        placed += 1

# The sys reset chain and the register that resets it share a region of 8 by 8 tiles in the middle of
# the sys_clk units, so the release from osc_clk is a few tiles long on every seed, and the chain's
# branches reach their units within the period. With 4 by 4 tiles, which other logic fills as well,
# the static placer's strict legalisation stalled, for over 20 minutes on one seed of the twenty-seventh
# run and for over ten minutes on three seeds of a release run that was stopped. The chain is found as
# the three flip-flops of the sys synchronizer reset by the request. A flip-flop bound to a bel here crashes the placer's refinement
# (nextpnr 0.11), so the cells get a region instead.
sys_chain = re.compile(r"u_resets\.(u_sys_sync\.chain|sys_reset_local)")
reset_cells = []
if core:
    request = None
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and name.startswith("u_resets.sys_reset_request"):
            request = cell
    if request is None or request.ports["Q"].net is None:
        raise RuntimeError("floorplan: the sys reset request u_resets.sys_reset_request not found")
    request_net = request.ports["Q"].net.name
    reset_cells.append(request.name)
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and sys_chain.match(name) and cell.ports["LSR"].net is not None \
                and cell.ports["LSR"].net.name == request_net:
            reset_cells.append(name)
    if len(reset_cells) != 4:
        raise RuntimeError(f"floorplan: the sys reset request resets {len(reset_cells) - 1} sys chain flip-flops, "
                           "3 expected")
    ctx.createRectangularRegion("sys_reset", 84, 26, 91, 33)
    for name in reset_cells:
        ctx.constrainCellToRegion(name, "sys_reset")
    print(f"floorplan: sys reset request and chain, {len(reset_cells)} cells in sys_reset")

# sys_clk units beside the rgmii pins and below the sdram command pins, and the rx_clk logic beside
# the receive pins, which the placer otherwise pulls towards the register bus
# the sdram controller's read and write data registers stay free, because they serve data pins
# spread along the whole top edge, and the trace capture and sorter run on core_clk beside the core
regions = {
    "ethernet": ((96, 1, 125, 50), [r"u_eth\."]),
    "trace": ((64, 1, 122, 52), [r"u_trace\.(?!u_capture\.|u_sdram\.)",
                                 r"u_trace\.u_sdram\.(?!rd_data|dq_early)"]),
    "register_bus": ((72, 4, 122, 50), [r"u_bus\.", r"u_sys\.", r"u_monitor\.", r"u_(window|sys|trace|eth)_stage\."]),
    "receive": ((1, 44, 50, 94), [r"u_link\.(receive|receive_bridge|rx_lane\[\d\])\.", r"u_rx_stage\."]),
}
fabric_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
region_count = {}
# out of context the core is alone
if not core:
    regions = {}
for region, ((x0, y0, x1, y1), patterns) in regions.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    pattern = re.compile("|".join(patterns))
    for name, cell in ctx.cells:
        if cell.type in fabric_types and pattern.match(name) and cell.bel is None:
            ctx.constrainCellToRegion(name, region)
            region_count[region] = region_count.get(region, 0) + 1
for region in regions:
    if not region_count.get(region):
        raise RuntimeError(f"floorplan: no cell in region {region}")
if regions:
    print("floorplan: " + ", ".join(f"{count} cells in {region}" for region, count in region_count.items()))

expected = 4 * (4 * 6 + 7 + 4 * 6)
if placed != expected:
    raise RuntimeError(f"floorplan: {placed} blocks placed, {expected} expected")
print(f"floorplan: {placed} block rams and multipliers placed by slice")
