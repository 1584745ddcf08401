# nextpnr-ecp5 pre-place script: one channel above the other

# Channel 0 takes DSP rows 10 and 34 with EBR rows 22 and 46, channel 1 DSP
# rows 34 and 58 with EBR rows 70 and 82. The regions share rows 34 to 46, so
# each engine can take its remaining 20 multipliers from row 34 and channel 0
# its last EBRs from row 46. Ports stay free, because their pins fix them at
# the edges.
REGIONS = {
    "core.channel[0].channel.": ("upper", 0, 0, 125, 47),
    "core.channel[1].channel.": ("lower", 0, 33, 125, 94),
}

# Capture and the source active set are held next to their own source pins
# (source 0 at columns 15 to 65, source 1 at 71 to 101 of the top edge), and
# the ring write pipeline carries the rows down to the channel's banks.
CAPTURE = {
    "core.channel[0].channel.": ("capture0", 10, 1, 64, 12),
    "core.channel[1].channel.": ("capture1", 66, 1, 112, 12),
}
CAPTURE_UNITS = ("capture", "src_width_s", "src_height_s", "start_delay_s", "src_commit",
                 "src_levels", "cfg_reset_src")

FREE = ("port_slice", "source_status", "pixel_status", "engine_status",
        "status_sync", "loss_sync", "lock_sync", "late_sync", "reset_", "cfg_reset_",
        "clean_sync", "event_sync", "ring_", "rows_written_sync", "rows_needed_sync")

for name, x0, y0, x1, y1 in list(REGIONS.values()) + list(CAPTURE.values()):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

constrained = {name: 0 for name, *_ in list(REGIONS.values()) + list(CAPTURE.values())}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in REGIONS.items():
        if cell_name.startswith(prefix):
            unit = cell_name[len(prefix):]
            if unit.startswith(CAPTURE_UNITS):
                region = CAPTURE[prefix][0]
            elif unit.startswith(FREE):
                break
            else:
                region = name
            ctx.constrainCellToRegion(cell_name, region)
            constrained[region] += 1
            break

for name, count in constrained.items():
    print(f"floorplan: {count} cells constrained to region {name}")
