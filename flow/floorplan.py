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

for name, x0, y0, x1, y1 in list(REGIONS.values()) + list(SOURCE_REGIONS.values()):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

constrained = {name: 0 for name, *_ in list(REGIONS.values()) + list(SOURCE_REGIONS.values())}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in REGIONS.items():
        if cell_name.startswith(prefix):
            unit = cell_name[len(prefix):]
            if unit.startswith(SOURCE):
                name = SOURCE_REGIONS[prefix][0]
            elif unit.startswith(FREE):
                break
            ctx.constrainCellToRegion(cell_name, name)
            constrained[name] += 1
            break

for name, count in constrained.items():
    print(f"floorplan: {count} cells constrained to region {name}")

# A region that catches no cell means the instance names moved.
empty = [name for name, count in constrained.items() if count == 0]
if empty:
    raise RuntimeError(f"floorplan: no cell matched region {', '.join(empty)}")
