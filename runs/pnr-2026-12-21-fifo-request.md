# Registered FIFO read request and multiplier registers, 2026-12-21

This was the first whole-device run towards speed 7, on the design of `runs/pnr-2026-12-21-reset-copies.md` with three changes. The RTL was an intermediate working-tree state on top of `bba2860` and was not committed. The run was `make synth`, `make pnr` and `make pnr7` on that state, seed 1, with the floorplan and `--placer static` as before.

## Cause and fix

The worst core path at both grades was the read request from the core channel's slot counter, through `fifo_rd_en` and four LUTs, into the first-word-fall-through queue of the point FIFO. The FIFO now registers the request at its boundary (`read_request`), and the core channel forms it a cycle ahead from its slot counter and from the state it will be in, so the read still falls on the cycle in which the FIFO shows an entry. Because the core forms the request before it knows whether the current cycle reads, the cycle after a read takes no request, on both sides. The FIFO reads its head in the requested cycle unless it is empty or in reset. The drain stays at one entry per 16 cycles and an idle core still takes an entry in the first cycle that it is present, so the pop times, and with them the lossless rule at its edge, are unchanged (`tb/unit/point_fifo`, 110 Verilator and 8 Icarus cases pass).

Behind it, every multiplier now uses its own MULT18X18D input and output registers (`runs/pnr-2026-12-21-multiplier-settings.md`), and the heading window of the vote engine takes the sign of a 17-bit difference for each of its 37 edge tests, where ABC had mapped `>=` into two carry chains in a row.

## Results

| Run | clk_core (135.01) | clk_pix (74.25) | clk_ref (27.00) | front_pclk (74.25) | rear_pclk (74.25) | Result |
|---|---|---|---|---|---|---|
| speed 8, seed 1 | 151.6 | 180.5 | 119.8 | 118.2 | 124.6 | PASS |
| speed 7, seed 1 | 117.7 | 155.4 | 110.5 | 106.6 | 107.1 | FAIL on clk_core |

Against `runs/pnr-2026-12-21-reset-copies.md` the core clock rose from 138.9 to 151.6 MHz at speed 8 and did not move at speed 7 (118.2 to 117.7 MHz). The flip-flop count fell from 42,112 to 37,586, because 100 operand copies and product registers moved into the multipliers, with 33,723 LUT4 and carry halves, 110 EBR and 100 MULT18X18D.

## Worst paths

At speed 8 the worst core path is now the merge loop of the peak list:

    u_front_core.peak_engine.u_list.slot_valid -> ... apply -> write -> next_near -> hold_near, 6.60 ns

At speed 7 the worst core path is the reset copy of the rear fitter, placed at the left edge of the rear half, reaching the solver through four LUTs of synchronous-reset logic:

    clk-to-q  0.46  u_rear_core.rst_fitter (63,30)
    routing   4.59  to the solver at (118,62)
    logic     4 LUTs, routing 2.26 ns
    setup     0.36  u_rear_core.fitter.solver.sequence_address LSR, 8.49 ns in all

The fitter is the widest unit and one reset copy cannot sit beside all of it. The RTL of `1fc1ed5` gives its datapath and solver copies of their own, and the whole device with it is in `runs/pnr-2026-12-21-display-closure.md`. The intermediate grade-7 runs between the two (core clock 123.9 to 142.7 MHz at speed 7, seed 1, without the display and the stripe test) were not written up.

## Not checked

- Only the worst path of each clock was read from this run. The detailed timing report that lists every failing endpoint was used from the next run on.
- Hold: nextpnr reported no hold violation, with the global clock nets modelled at zero delay.
- Seeds other than 1 were not run on this state.
