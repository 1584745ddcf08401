# nextpnr-ecp5 pre-place script: one channel above the other

# Channel 0 takes DSP rows 10 and 34 with EBR rows 22 and 46, channel 1 DSP
# rows 34 and 58 with EBR rows 70 and 82. The regions share rows 34 to 46, so
# each engine can take its remaining 20 multipliers from row 34 and channel 0
# its last EBRs from row 46. Capture and ports stay free, because their pins
# fix them at the edges.
REGIONS = {
    "core.channel[0].channel.": ("upper", 0, 0, 125, 47),
    "core.channel[1].channel.": ("lower", 0, 33, 125, 94),
}
FREE = ("capture", "port_slice", "source_status", "pixel_status", "engine_status",
        "status_sync", "loss_sync", "lock_sync", "late_sync", "reset_", "cfg_reset_",
        "src_levels", "src_commit", "clean_sync", "event_sync")

for prefix, (name, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

constrained = {name: 0 for name, *_ in REGIONS.values()}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in REGIONS.items():
        if cell_name.startswith(prefix):
            unit = cell_name[len(prefix):]
            if not unit.startswith(FREE):
                ctx.constrainCellToRegion(cell_name, name)
                constrained[name] += 1
            break

for name, count in constrained.items():
    print(f"floorplan: {count} cells constrained to region {name}")
