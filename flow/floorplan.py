# nextpnr-ecp5 pre-place script: one channel a side

# Each channel is held on the side of its own pins: channel 0 on the left with
# source 0 (top edge, columns 15 to 65) and its ports (left edge), channel 1 on
# the right with source 1 (columns 71 to 101) and its ports (right edge). Each
# side has 24 multiplier sites in each of DSP rows 10, 34 and 58, exactly one
# engine, and the regions overlap by six columns, which adds the 12 sites of
# columns 58 to 63 as spares that either engine can take.
REGIONS = {
    "core.channel[0].channel.": ("left", 0, 0, 63, 94),
    "core.channel[1].channel.": ("right", 58, 0, 125, 94),
}

# The source domain of each channel (capture, the pair FIFO and the source-side
# resets and synchronizers) sits in a band along the top edge over its own pins,
# so that its 148.5 MHz paths stay short. The band is wider than the logic
# needs, because tight regions stalled the static placer's legaliser: every
# flip-flop of a logic tile must share its clock and LSR, so the band's many
# small control sets each take whole tiles. Rows 0 to 12 left HeAP unable to
# place a capture register, and the static placer took over 13 minutes in
# strict legalisation on two seeds of four.
SOURCE_REGIONS = {
    "core.channel[0].channel.": ("source0", 12, 0, 66, 22),
    "core.channel[1].channel.": ("source1", 68, 0, 104, 22),
}
SOURCE = ("capture", "pair_fifo", "reset_src", "fifo_reset_src", "cfg_reset_src",
          "src_commit", "src_levels", "src_width_s", "src_height_s", "start_delay_s")
FREE = ("port_slice", "source_status", "pixel_status", "engine_status",
        "status_sync", "loss_sync", "lock_sync", "late_sync", "reset_", "cfg_reset_",
        "clean_sync", "event_sync")

# Each lane's multipliers and block RAMs are held in one DSP row and one EBR
# row of its side, lane 0 in DSP row 10 and EBR row 22, lane 1 in 34 and 46,
# lane 2 in 58 and 70. Without it the static placer spread every lane's 24
# multipliers over all three DSP rows, and its product registers and adder
# trees were left 40 to 80 tiles from the logic they feed. A band holds
# exactly one DSP and one EBR row, 28 multiplier and 27 or 28 EBR sites a
# side against a lane's 24 and 17. The lane's logic is left to follow them,
# because the static placer honours a region only in its strict legaliser,
# which stalled for over 13 minutes on every seed when the lanes' 3,600
# logic cells each were held in the bands too.
LANE_ROWS = ((0, 28), (24, 52), (48, 76))
LANE_TYPES = ("DP16KD", "MULT18X18D")
LANE_REGIONS = {}
for prefix, (side, x0, _, x1, _) in REGIONS.items():
    for lane, (y0, y1) in enumerate(LANE_ROWS):
        LANE_REGIONS[f"{prefix}engine.g_lane[{lane}]."] = (f"{side}_lane{lane}", x0, y0, x1, y1)

ALL_REGIONS = dict.fromkeys(list(REGIONS.values()) + list(SOURCE_REGIONS.values()) + list(LANE_REGIONS.values()))
for name, x0, y0, x1, y1 in ALL_REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

wanted = {}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in REGIONS.items():
        if cell_name.startswith(prefix):
            unit = cell_name[len(prefix):]
            if unit.startswith(SOURCE):
                name = SOURCE_REGIONS[prefix][0]
            elif unit.startswith(FREE):
                break
            for lane_prefix, (lane_name, *_) in LANE_REGIONS.items():
                if cell_name.startswith(lane_prefix) and str(cell.type) in LANE_TYPES:
                    name = lane_name
            wanted[cell_name] = name
            break

# A LUT that drives a flip-flop's DI is packed into that flip-flop's slice, so
# it must share the flip-flop's region. Synthesis names such a LUT after any
# one of its loads, and one of the commit logic's LUTs was named after channel
# 1's source copy while it fed channel 0's, which left the pair no legal site
# and stalled the strict legaliser on every seed.
moved = 0
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "DI" not in cell.ports:
        continue
    net = cell.ports["DI"].net
    if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
        continue
    driver = net.driver.cell.name
    if wanted.get(driver) != wanted.get(cell_name):
        if cell_name in wanted:
            wanted[driver] = wanted[cell_name]
        else:
            wanted.pop(driver, None)
        moved += 1

constrained = {name: 0 for name, *_ in ALL_REGIONS}
for cell_name, name in wanted.items():
    ctx.constrainCellToRegion(cell_name, name)
    constrained[name] += 1

print(f"floorplan: {moved} LUTs take the region of the flip-flop they feed")
for name, count in constrained.items():
    print(f"floorplan: {count} cells constrained to region {name}")

# A region that catches no cell means the instance names moved.
empty = [name for name, count in constrained.items() if count == 0]
if empty:
    raise RuntimeError(f"floorplan: no cell matched region {', '.join(empty)}")
