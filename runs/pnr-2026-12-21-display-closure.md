# Whole device with the display unit and the stripe test, 2026-12-21

This is the full-size run on the integrated design: the display unit, the stripe test with its third row buffer per camera, the host registers for the display, the registered FIFO read request, and every multiplier with its own MULT18X18D input and output registers. The tree was the working tree on top of `11c1285`, equal file for file to commit `1fc1ed5` plus this record and the README. We ran `make synth`, `make seeds` (speed 8, seeds 1 to 4), `make pnr7 SEED=1`, `make pnr7 SEED=2`, `make bit SEED=2` and `make ooc UNIT=display_unit` at both grades, all with the floorplan and `--placer static`.

## Results

From `build/pnr/seeds.txt`:

                            speed8-seed1  speed8-seed2  speed8-seed3  speed8-seed4
    clk_core Fmax/target    124.8/135.01  153.0/135.01  135.3/135.01  147.4/135.01
    clk_pix Fmax/target      105.6/74.25   105.2/74.25   109.2/74.25    91.8/74.25
    clk_ref Fmax/target      116.7/27.00   131.6/27.00   128.2/27.00   124.3/27.00
    front_pclk Fmax/target   115.8/74.25   112.9/74.25   113.2/74.25   108.8/74.25
    rear_pclk Fmax/target    117.1/74.25   120.1/74.25   113.3/74.25   113.9/74.25
    result                          FAIL          PASS          PASS          PASS

| Run | clk_core | clk_pix | Other clocks | Result |
|---|---|---|---|---|
| speed 8, seed 1 | 124.8 MHz | 105.6 MHz | pass | FAIL on clk_core |
| speed 8, seed 2 | 153.0 MHz | 105.2 MHz | pass | PASS |
| speed 8, seed 3 | 135.3 MHz | 109.2 MHz | pass | PASS, 0.2 % margin |
| speed 8, seed 4 | 147.4 MHz | 91.8 MHz | pass | PASS |
| speed 7, seed 1 | 113.9 MHz | 95.0 MHz | pass | FAIL on clk_core |
| speed 7, seed 2 | 138.7 MHz | 86.2 MHz | pass | PASS, 2.7 % margin |

Seed 1 was the committed seed. With the display in, its core clock fails at 124.8 MHz at speed 8 and 113.9 MHz at speed 7. Seeds 2, 3 and 4 pass at speed 8, and seed 2 also passes at speed 7 with every clock met (core clock 138.7 MHz). The committed seed is therefore now 2 (`SEED ?= 2` in the Makefile), which meets every clock at both grades, with seeds 3 and 4 passing at speed 8 as well. The bitstream packs from seed 2 (`make bit SEED=2`). The margins are thin: 2.7 % on the core clock at speed 7, and 0.2 % on seed 3 at speed 8.

On seed 1 the worst core path runs across the rear fitter's band store, from `check_hit` at (99,55) through `check_commit` at (103,14) to the synchronous clear of `commit_band` at (103,74): 1.22 ns of logic and 6.79 ns of routing in 8.02 ns. The band store's EBR sit in several RAM rows, and the placer of this seed pulled the commit logic towards the top row while the hit register stayed in the middle. On seed 2 the worst core path is the merge loop of the rear peak list at speed 8 (6.54 ns), and at speed 7 the fitter's frame start into the enables of a band counter (7.21 ns):

    speed 7, seed 2
      clk_core              135.01     138.70     2.7%  PASS
      clk_pix                74.25      86.22    16.1%  PASS
       7.21  clk_core      clk_core      u_front_core.fit_frame_start_TRELLIS_FF_Q.Q -> u_front_core.fitter.band_count[1]_TRELLIS_FF_Q_9.CE

The placement pictures of seed 2 are `runs/img/pnr-display-speed8-seed2.png` and `runs/img/pnr-display-speed7-seed2.png`. The fix for seed 1 is a register copy of `check_commit` per band next to its RAM row, which we did not make in this run.

## Utilisation

`flow/unit_usage.py` on seed 2, against the requirements' estimates:

| Unit | LUT4 | FF | EBR | MULT18 | Estimate (LUT4, EBR, MULT18) |
|---|---|---|---|---|---|
| camera capture, gradient, points, FIFO (each) | 2,254 / 2,268 | 1,830 | 11 | 0 | 3,500, 5, 0 |
| projection (each) | 1,987 | 1,822 | 1 | 6 | 3,000, 1, 10 (with the points) |
| vote engine (each) | 4,061 / 4,058 | 7,593 | 32 | 32 | 10,500, 32, 32 |
| peak suppression (each) | 1,505 / 1,483 | 974 | 3 | 0 | 2,500, 2, 0 |
| fitter (each) | 3,905 / 3,902 | 4,886 | 8 | 12 | 4,500, 10, 12 |
| core channel control (each) | 1,464 / 1,465 | 892 | 0 | 0 | |
| host unit | 1,232 | 2,787 | 2 | 0 | 1,500, 2, 0 |
| display overlay | 4,185 | 6,318 | 4 | 1 | 2,500, 4, 2 |
| other (clocks, resets, I/O) | 2,974 | 20 | 0 | 0 | |
| total | 38,730 | 45,121 | 116 | 101 | 52,000, 106, 110 |

The display takes 4,185 LUT4 against its estimate of 2,500. About 2,000 of them are the eight 116-bit adder pairs of the lane test, which forward-differences the exact test of the specification, and about 470 bring the 497-bit snapshot into the 32-bit set-up engine. The flip-flop count rose from 37,586 without the display and the stripe test to 45,121, of which 6,318 are the display's three snapshot copies and test registers.

## Display unit out of context

| Grade | clk_pix (100 MHz goal) | clk_core (180 MHz goal) |
|---|---|---|
| speed 8, seed 1 | 132.4 MHz | 408.7 MHz |
| speed 7, seed 1 | 109.8 MHz | 394.6 MHz |

4,352 LUT4 and carry halves, 6,318 flip-flops, 4 EBR and one MULT18X18D out of context. In the whole device the pixel clock reaches 91.8 to 109.2 MHz at speed 8 and 95.0 MHz at speed 7 against 74.25 MHz. Its worst path is the set-up engine's program counter into the instruction register.

## Core units out of context

`make ooc UNIT=<unit> FREQ=180` on the same tree, seed 1, at both grades:

| Unit | Speed 8 | Speed 7 |
|---|---|---|
| projection | 192.8 MHz | 165.9 MHz |
| vote_engine | 186.4 MHz | 161.5 MHz |
| peak_engine | 190.6 MHz | 164.9 MHz |
| fitter | 189.0 MHz | 162.6 MHz |
| core_channel | 181.5 MHz | 158.2 MHz |

Every core unit reaches the 180 MHz goal at speed 8, the whole core channel by 0.8 %. None reaches it at speed 7, where the goal was not set.

## Clock crossings

The largest routed delay between two clocks on seed 2 is 4.51 ns (clk_ref to clk_core, the result crossing's reset, against 7.41 ns), then 4.46 ns (front_pclk to clk_core) and 3.44 ns (clk_core to clk_pix, the snapshot crossing's reset, against 13.47 ns). Asynchronous inputs reach their first flop within 5.43 ns. Every crossing is within one period of its destination clock.

Report lines of seed 2:

    WORST PATHS
        9.50  clk_pix       clk_pix       u_display.u_engine.instruction_TRELLIS_FF_Q_29.Q -> u_display.u_engine.multiplier_TRELLIS_FF_Q_17.DI
        6.54  clk_core      clk_core      u_rear_core.peak_engine.u_list.slot_valid_TRELLIS_FF_Q_2.Q -> u_rear_core.peak_engine.u_list.hold_near_TRELLIS_FF_Q_1.DI
        4.51  clk_ref       clk_core      u_host.u_front_xfer.host_reset_TRELLIS_FF_Q.Q -> u_host.u_front_xfer.core_reset_TRELLIS_FF_Q.LSR


## Not checked

- Hold: nextpnr reported no hold violation, with the global clock nets modelled at zero delay.
- Speed 7 was routed on seeds 1 and 2 only. The grade-7 runs of the core timing work without the display and the stripe test are in `runs/pnr-2026-12-21-fifo-request.md` and the records after it.
- The display pixel clock reaches 86.2 MHz at speed 7 in the whole device, 16 % over 74.25 MHz, where the unit alone gives 109.8 MHz.
