# Run by nextpnr before placement, with ctx in scope. Each core channel is
# kept in its own half of the device, so that its multipliers and EBR are
# taken from the DSP and RAM rows beside its own logic.
# LFE5U-85F tile grid, rows 0 to 95 and columns 0 to 126 with the I/O ring
columns = 127
rows = 96
middle = columns // 2

# The SPI pins sit at columns 74 to 76 of the top edge. Their synchroniser
# flops are kept in the rows below them, because the SPI budget assumes at
# most 4.0 ns from each pin to its first flop, which one route of 4.2 ns to a
# flop placed 50 rows down broke.
REGIONS = {
    "u_host.u_spi.u_pins.": ("spi_pins", 68, 1, 82, 8),
    "u_front_core.": ("front_core", 0, 0, middle - 1, rows - 1),
    "u_rear_core.": ("rear_core", middle, 0, columns - 1, rows - 1),
}

created = set()
counts = {}
for name, cell in ctx.cells:
    for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
        if name.startswith(prefix):
            if region not in created:
                ctx.createRectangularRegion(region, x0, y0, x1, y1)
                created.add(region)
            ctx.constrainCellToRegion(name, region)
            counts[region] = counts.get(region, 0) + 1
            break

for region, count in sorted(counts.items()):
    print(f"floorplan: {count} cells in {region}")
