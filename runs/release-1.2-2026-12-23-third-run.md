# Release 1.2, third run, 2026-12-23

The run of `f828f51` (`runs/release-1.2-2026-12-23.md`) failed `region-usage` and left the two 720p rejoin runs unfinished. Since then the flow has changed and the RTL, model, testbenches and constraints have not (`git diff f828f51 9115da5 -- rtl tb model constraints tests/cases/top` is empty):

- `flow/region_keep.py` runs in nextpnr before routing and moves any core-channel cell that the annealing refinement pushed out of its region back inside it (`f6a8dac`, floorplan document, design review row 45).
- `make release` runs the place and out-of-context chains at nice 10, so that the full-length runs get the processors (`f6a8dac`).

A first start of `f6a8dac` at 03:01 failed every unit alone, because `region_keep.py` refused the out-of-context netlists, which have no region (`floorplan.py creates no region`). `c23287b` lets such a netlist through, and the run was stopped at 03:58. `make release` then ran on a clean clone of `9115da5` with an empty build folder and an empty HOME, from 04:01:21 to 06:53:44 UTC. Every figure below comes from that checkout and its `build/release/` logs unless a line says otherwise.

## Summary

| Step | Result | Log |
|---|---|---|
| lint, check-lpf, check-lpf-selftest, check-pins-doc, check-pins-doc-selftest, synth, pack | PASS (run before the chains) | console output of `make release` |
| unit-growth | PASS, no unit over a tenth, no new EBR or multiplier | `unit-growth.log` |
| test (every CI step) | FAIL, 24 passed, 2 failed: eight display scenarios of `tb-test` and both cases of `four-state` passed their 900 s limits | `test.log` |
| seeds (speed 8) | PASS, all four seeds | `seeds.log` |
| seeds7 (speed 7) | PASS, all four seeds | `seeds7.log` |
| bit, bit7 | PASS | `bit.log`, `bit7.log` |
| region-usage | PASS | `region-usage.log` |
| unit-usage | PASS | `unit-usage.log` |
| tb-coverage | PASS, 95.3 % against 90 % | `tb-coverage.log` |
| accuracy, accuracy-second, accuracy-third | PASS, bars met on all three sets | `accuracy*.log` |
| gate-smoke | PASS | `gate-smoke.log` |
| ooc-speed8 | PASS, every unit at its goal | `ooc-speed8.log` |
| ooc-speed7 | MISS, reported only: the core channel at 176.40 MHz | `ooc-speed7.log` |
| tb-full | PASS, all twelve runs equal to the model | `tb-full.log` |

## The failed step

The nice of 10 also covered the check chain, whose `make test` ran beside the twelve full-length runs at normal priority. Eight display scenarios of `tb-test` (ci_display_copy, ci_display_core_reset, both drift runs, the three rejoin runs and ci_display_reset) and both cases of the four-state run were stopped at their limit of 900 s, while the other 33 scenarios passed equal to the model. In the run of `f828f51`, without nice, the same step passed, its 41 scenarios in 1,942 s. `2fc026b` keeps the check chain at normal priority and leaves only the place and out-of-context chains at nice 10. A clean-clone `.ci/run` of `2fc026b` (RTL and tests as in `9115da5`) with an empty HOME then passed 26 of 26 steps in 1,315 s beside this release's full-length and speed-7 runs, the eight display scenarios and the four-state run among them. A whole release run of `2fc026b` has not been made.

## Floorplan

On seed 2 at speed 8 `region_keep.py` wrote:

    moved u_rear_core.fitter.result_c1[0]_TRELLIS_FF_Q_90 from (62,69) into rear_core at (63,67,17)
    moved 1 cells back into their regions

This is the flip-flop that `region-usage` found outside its region in the run of `f828f51`, so the static placer and the refinement gave the same placement from the same netlist and seed. On the other seven routes the script found every constrained cell in its region, and `region-usage` passed. The floorplan document's region tables now come from this route.

## Place and route

Synthesis gives 37,661 LUT4 and carry halves, 43,782 fabric flip-flops, 116 EBR and 101 multipliers, the same netlist as the run of `f828f51`. Core clock in MHz against 135.01, with the run of `f828f51` in parentheses:

| Run | clk_core | clk_pix (74.25) | clk_ref (27.00) | front_pclk (74.25) | rear_pclk (74.25) | Smallest crossing margin | Smallest hold slack |
|---|---|---|---|---|---|---|---|
| speed 7, seed 2 (committed) | 159.8 (159.8) | 94.4 | 101.5 | 89.9 | 98.7 | 2.935 ns | 0.394 ns |
| speed 7, seed 1 | 150.3 (150.3) | 85.9 | 99.0 | 97.2 | 103.9 | 1.525 ns | 0.394 ns |
| speed 7, seed 3 | 171.1 (171.1) | 103.0 | 121.2 | 93.2 | 98.5 | 2.147 ns | 0.394 ns |
| speed 7, seed 4 | 169.8 (169.8) | 80.9 | 124.4 | 98.7 | 102.0 | 3.140 ns | 0.363 ns |
| speed 8, seed 2 (committed) | 179.0 (185.5) | 113.2 | 114.0 | 110.7 | 114.0 | 2.157 ns | 0.317 ns |
| speed 8, seed 1 | 181.5 (181.5) | 97.7 | 113.1 | 116.5 | 117.7 | 3.846 ns | 0.317 ns |
| speed 8, seed 3 | 171.6 (171.6) | 119.5 | 129.5 | 108.7 | 105.0 | 1.986 ns | 0.317 ns |
| speed 8, seed 4 | 177.7 (177.7) | 84.9 | 134.8 | 111.9 | 118.0 | 2.490 ns | 0.359 ns |

Every clock, every crossing of `constraints/crossings.csv` and the hold check passed on all eight routes. Only seed 2 at speed 8 changed, since only there a cell moved before routing. The smallest core clock over the four speed-7 seeds is 150.3 MHz (seed 1) against the aim of 148.5 MHz, and the committed seed stays 2 at both grades. RESET_N and the PLL locks reach every domain's reset synchroniser in 8.305 ns at most (speed 7, seed 3). ecppack packed the committed seed at each grade.

Placement of the committed seed at speed 8 (`runs/img/release-1.2-speed8-seed2.png`, core channels in the two halves, the display in grey).

## Use of each unit

`make unit-usage` and `make unit-growth` gave the table of the run of `f828f51` figure for figure, from the same netlist (LUT4 with carry halves, beside the release 1.0 baseline):

| Unit | LUT4 (1.0) | LUT4 | Flip-flops (1.0) | Flip-flops | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| camera channel (front), with the point FIFO | 2,560 | 2,555 | 1,836 | 1,766 | 11 | 0 |
| camera channel (rear), with the point FIFO | 2,544 | 2,558 | 1,836 | 1,766 | 11 | 0 |
| projection (front) | 2,107 | 1,899 | 1,822 | 1,724 | 1 | 6 |
| projection (rear) | 2,109 | 1,897 | 1,822 | 1,724 | 1 | 6 |
| vote engine (front) | 4,489 | 4,419 | 7,561 | 7,015 | 32 | 32 |
| vote engine (rear) | 4,486 | 4,422 | 7,561 | 7,015 | 32 | 32 |
| peak suppression (front) | 1,658 | 1,473 | 1,010 | 958 | 3 | 0 |
| peak suppression (rear) | 1,652 | 1,476 | 1,010 | 958 | 3 | 0 |
| fitter (front) | 4,196 | 4,107 | 4,953 | 4,865 | 8 | 12 |
| fitter (rear) | 4,220 | 4,088 | 4,953 | 4,865 | 8 | 12 |
| core channel control (front) | 1,522 | 1,480 | 952 | 988 | 0 | 0 |
| core channel control (rear) | 1,510 | 1,494 | 952 | 987 | 0 | 0 |
| host unit | 1,438 | 1,419 | 2,791 | 2,787 | 2 | 0 |
| display overlay | 4,359 | 4,367 | 6,318 | 6,350 | 4 | 1 |
| other (top level, clocks, resets) | 5 | 5 | 14 | 14 | 0 | 0 |

The largest growth is 3.8 % (flip-flops of the front core channel's control).

## Units out of context

Seed 2, against 180 MHz for the core units, 100 MHz on the pixel and display clocks and 50 MHz on the host clock. Every figure equals the run of `f828f51`:

| Unit | Speed 8 (MHz) | Speed 7 (MHz) | Result at speed 7 |
|---|---|---|---|
| cam_channel, pixel clock / clk_core | 125.85 / 246.79 | 110.00 / 244.62 | PASS |
| projection | 208.33 | 190.88 | PASS |
| vote_engine | 229.62 | 197.86 | PASS |
| peak_engine | 237.36 | 210.13 | PASS |
| fitter | 217.53 | 186.81 | PASS |
| core_channel | 200.84 | 176.40 | MISS, a vote group's count of eight bank flags (`runs/release-1.2-2026-12-23.md`) |
| host_unit, clk_host | 149.77 | 127.37 | PASS |
| display_unit, clk_pix | 123.75 | 107.30 | PASS |

## Full-length runs

`tb-full` ran the twelve scenarios side by side at normal priority with a limit of 14,400 s each. All twelve passed with every result word and every display frame equal to the model. `make release` ended at 06:53:44 with `release: test: FAIL` and `release: FAIL`, every other step PASS and `ooc-speed7` MISS.

| Scenario | Worst LATENCY | Worst result after frame end | Display frames compared, all equal to the model | Wall time |
|---|---|---|---|---|
| full_density_ramp | 99,017 cycles, front | 0.734 ms | | 578 s |
| full_density_uniform | 43,711 cycles, front | 0.324 ms | | 610 s |
| full_density_over | 43,699 cycles, rear | 0.324 ms | | 575 s |
| full_shadowed_bridge | 65,577 cycles, front | 0.486 ms | | 608 s |
| full_wet_third | 59,313 cycles, front | 0.440 ms | | 2,333 s |
| full_display_straight | 66,273 cycles, front | 0.491 ms | 43 (39 with lanes) | 5,956 s |
| full_display_curved | 68,705 cycles, front | 0.509 ms | 42 (38 with lanes) | 5,880 s |
| full_display_dashed | 57,537 cycles, front | 0.427 ms | 42 (38 with lanes) | 5,914 s |
| full_display_drift_fast | 65,832 cycles, front | 0.488 ms | 24 (20 with lanes) | 3,357 s |
| full_display_drift_slow | 65,833 cycles, front | 0.488 ms | 25 (21 with lanes) | 3,529 s |
| full_display_rejoin_a | 66,273 cycles, front | 0.491 ms | 70 (61 with lanes), 5 locks, worst 25 frames | 9,954 s |
| full_display_rejoin_b | 66,273 cycles, front | 0.491 ms | 57 (47 with lanes), 5 locks, worst 19 frames | 8,022 s |

The worst LATENCY is 99,017 cycles (0.734 ms after frame end, ramped ceiling) against 103,582 in release 1.1, and no cycle was added. Before this run the two rejoin runs had also run alone, from 02:56, on the simulator binary of the `f828f51` release checkout, whose RTL is the same: full_display_rejoin_a passed in 9,324 s (70 display frames compared, 61 with lanes, 5 locks, worst 25 frames) and full_display_rejoin_b in 7,559 s (57 frames, 47 with lanes), each with every result word and display frame equal to the model.

## CI steps, coverage, accuracy and netlist

- `tb-coverage` covers 3,245 of 3,404 RTL lines, 95.3 % against 90 %.
- The three accuracy runs gave the figures of `runs/accuracy-2026-12-22-trusted-lanes.md` exactly, as in the run of `f828f51`. Judged kinds, any lane within 10 cm 98.79 %, 99.38 % and 97.77 %, trusted lane within 10 cm 97.59 %, 98.24 % and 96.59 %, trusted strays 15 of 5,304, 4 of 7,071 and 0 of 5,510. Wet roads, first set 84.82 % and 26 of 651 trusted lanes stray, third set 96.98 % and 45 of 2,141. With the changed model the third set has now run five times, with the same totals each time: for its record, in the release runs of `bb878a3`, `f828f51` and `9115da5`, and once at `f6a8dac` to trace the strays of `wet_night_traffic` rear (`runs/wet-night-traffic-strays-2026-12-23.md`). The model has not changed since its record, and nothing was tuned on the set.
- `gate-smoke` compared every result word of two frames a camera with the model (front LATENCY 34,863 and 44,154 cycles, rear 34,825 and 44,076).

## Not run or not met

- `test` failed on wall-clock limits under the flow's own priority setting (above), so this run does not pass every step. The fix is in `2fc026b`, whose CI run passed, and a release run of it has not been made. Such a run takes about three hours, most of it full_display_rejoin_a, which needed 9,954 s here and 9,324 s almost alone.
- The core channel misses 180 MHz alone at speed 7 (176.40 MHz), reported through `RELEASE_REPORTS`.
- The hold results assume a clock skew of 0.2 ns within one primary clock network, which no tool in the flow measures.
- The interface budgets rest on assumed sensor, serializer, board and clock-network figures, marked in the interface document.
