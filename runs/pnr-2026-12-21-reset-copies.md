# Place and route with per-unit reset copies, 2026-12-21

Commit `0ed2d77` adds a registered copy of the core reset for each unit of a core channel (`bcd7339`) and a register stage for the fitter's band commit to the design of `runs/pnr-2026-12-21-multiplier-registers.md`. The runs were `make synth`, `make seeds SEED_JOBS=4` and `make pnr7` in a clean worktree of that commit, then `make bit`. The later commits change only documents, so these figures hold for them.

| Run | clk_core (135.01) | clk_pix (74.25) | clk_ref (27.00) | front_pclk (74.25) | rear_pclk (74.25) | Result |
|---|---|---|---|---|---|---|
| speed 8, seed 1 (committed) | 138.9 | 189.2 | 131.6 | 116.7 | 121.5 | PASS |
| speed 8, seed 2 | 138.5 | 201.0 | 139.2 | 116.7 | 121.4 | PASS |
| speed 8, seed 3 | 137.1 | 183.5 | 137.6 | 129.6 | 122.9 | PASS |
| speed 8, seed 4 | 146.3 | 186.7 | 127.1 | 117.6 | 127.0 | PASS |
| speed 7, seed 1 | 118.2 | 173.7 | 115.7 | 107.3 | 98.6 | FAIL on clk_core |

Utilisation is 33,756 LUT4 and carry halves (40 %), 42,112 flip-flops, 110 of 208 EBR and 100 of 156 multipliers. ecppack packed the bitstream of seed 1.

## Speed 7 after three fixes

| Fix | Commit | clk_core at speed 7, seed 1 | Worst core path |
|---|---|---|---|
| none | `b379e36` | 113.9 MHz | fitter multiplier far from its registers |
| floorplan and registered multipliers | `a8a6c58` | 104.4 MHz | core reset to the fitter solver, 9.58 ns |
| per-unit reset copies, fitter band commit stage | `0ed2d77` | 118.2 MHz | frame control to the FIFO read queue, 8.46 ns |

The speed-7 figure moves with placement as much as with the fixes, and each fix removed the path it aimed at. The worst path now runs from the core channel's slot counter through the combinational `fifo_rd_en` into the first-word-fall-through queue of the point FIFO. At speed 8 the same path is the worst one too (7.20 ns on seed 1):

    clk-to-q  0.40  u_front_core.slot_wait
    four LUTs and 3.0 ns of nets through u_front_channel.u_fifo.pop to front_fifo_rd_en
    further LUTs in the FIFO queue update, 7.20 ns in all at speed 8, 8.46 ns at speed 7

Registering the read request at the FIFO boundary would cut it, at the cost of one cycle per entry inside the 16-cycle slot. Behind it, every multiplier between its own registers takes about 6.5 ns at speed 7, which leaves less than a nanosecond for routing at 135 MHz, so the grade-7 move will need the multipliers' internal registers or another pipeline stage around them.

## Clock crossings

Largest routed delay of each pair at speed 8, seed 1, against the destination period: clk_ref to clk_core 4.95 ns (7.41), rear_pclk to clk_core 3.56 ns (7.41), front_pclk to clk_core 1.60 ns (7.41), clk_core to clk_ref 4.55 ns (37.04), clk_core to the pixel clocks 2.39 ns (13.47), clk_ref to the pixel clocks 2.42 ns (13.47), pixel clocks to clk_ref 1.71 ns (37.04), asynchronous inputs at most 4.80 ns. Every crossing is within one destination period.

Placement of seed 1: `img/pnr-0ed2d77-speed8.png`.

## Not checked

- Hold: nextpnr 0.11 reported no hold violation, with the global clock nets modelled at zero delay.
- Speed 7 on seeds other than 1.
