# Release 1.2, 2026-12-23

Release 1.2 holds the trusted-lane work (fit limits, STRIPE_ALL, the display drawing only trusted lanes, the third set of road sequences), the settings window at the top level and the speed-7 fixes of `runs/ooc-2026-12-22-speed7-core.md`. `make release` ran twice, each time on a clean clone of main into an empty folder with an empty HOME. The first run, of `bb878a3`, failed on a crossing list that lacked two new registers and was stopped. The second, of `f828f51`, is the run of record. Every figure below comes from the second run's checkout and its `build/release/` logs unless a line says otherwise. The same netlist gives the grade-8 and the grade-7 image.

## First run, `bb878a3`

It started at 23:16:06 UTC on 2026-12-22. All four speed-8 seeds met every clock (core clock 171.6 to 185.5 MHz), but `flow/timing_paths.py` failed each of them on two unlisted cross-clock paths:

    UNLISTED CROSS-CLOCK PATHS
        1.328  clk_ref     front_pclk  front_set_stripe_all_TRELLIS_FF_Q.Q -> u_front_channel.u_capture.stripe_all_TRELLIS_FF_Q.M
        0.967  clk_ref     rear_pclk   rear_set_stripe_all_TRELLIS_FF_Q.Q -> u_rear_channel.u_capture.stripe_all_TRELLIS_FF_Q.M

The STRIPE_ALL bit is a camera setting like the luma and gradient thresholds, and the capture takes it at VSYNC under the settings tag, which `capture_as_tagged` checks. Yosys names its register after the top-level wire, so the start pattern `u_host.u_front_settings.camera*` of the camera settings row missed it. The whole device had not been routed since STRIPE_ALL reached the RTL. `f828f51` adds `front_set_stripe_all*` and `rear_set_stripe_all*` to the two rows, and the check then passed on seed 1's route of this run. We stopped the run at 00:43 so that the second could start. By then `unit-growth`, `test`, `tb-coverage`, the three accuracy runs and `ooc-speed8` had passed, `ooc-speed7` had reported the core channel's miss, and seven of the twelve full-length runs had passed; the five long display runs, `gate-smoke` and the speed-7 seeds had not finished.

## Summary of the second run

| Step | Result | Log |
|---|---|---|
| lint, check-lpf, check-lpf-selftest, check-pins-doc, check-pins-doc-selftest, synth, pack | PASS (run before the chains) | console output of `make release` |
| unit-growth | PASS, no unit over a tenth, no new EBR or multiplier | `unit-growth.log` |
| test (every CI step) | PASS, 25 passed, 0 failed | `test.log` |
| seeds (speed 8) | PASS, all four seeds | `seeds.log` |
| seeds7 (speed 7) | PASS, all four seeds | `seeds7.log` |
| bit, bit7 | PASS | `bit.log`, `bit7.log` |
| region-usage | FAIL, one rear fitter flip-flop outside its region on seed 2 at speed 8 | `region-usage.log` |
| unit-usage | PASS | `unit-usage.log` |
| tb-coverage | PASS, 95.3 % against 90 % | `tb-coverage.log` |
| accuracy, accuracy-second, accuracy-third | PASS, bars met on all three sets | `accuracy*.log` |
| gate-smoke | PASS | `gate-smoke.log` |
| ooc-speed8 | PASS, every unit at its goal | `ooc-speed8.log` |
| ooc-speed7 | MISS, reported only: the core channel at 176.40 MHz | `ooc-speed7.log` |
| tb-full | not finished: ten of twelve passed, the two 720p rejoin runs stopped at 02:43 | `tb-full.log` |

`make release` started at 00:46:28 UTC. Every step of the place, check and out-of-context chains had ended by 02:20. The full-length chain was stopped at 02:43 with two runs unfinished, so the run has no final summary. With `region-usage` failed it would end with `release: FAIL` in any case. The logs are in `build/release/` of the release checkout and were not committed.

## Place and route

Synthesis gives 37,661 LUT4 and carry halves, 43,782 fabric flip-flops, 116 EBR and 101 multipliers. `make seeds` and `make seeds7` routed seeds 2 (committed at both grades), 1, 3 and 4:

Every clock, every crossing of `constraints/crossings.csv` and the hold check passed on all eight runs. Core clock in MHz against 135.01, release 1.1's figure of the same run in parentheses:

| Run | clk_core | clk_pix (74.25) | clk_ref (27.00) | front_pclk (74.25) | rear_pclk (74.25) | Smallest crossing margin | Smallest hold slack |
|---|---|---|---|---|---|---|---|
| speed 7, seed 2 (committed) | 159.8 (141.2) | 94.4 | 101.5 | 89.9 | 98.7 | 2.935 ns | 0.394 ns |
| speed 7, seed 1 | 150.3 (151.7) | 85.9 | 99.0 | 97.2 | 103.9 | 1.525 ns | 0.394 ns |
| speed 7, seed 3 | 171.1 (137.5) | 103.0 | 121.2 | 93.2 | 98.5 | 2.147 ns | 0.394 ns |
| speed 7, seed 4 | 169.8 (142.6) | 80.9 | 124.4 | 98.7 | 102.0 | 3.140 ns | 0.363 ns |
| speed 8, seed 2 (committed) | 185.5 (160.5) | 114.7 | 113.6 | 110.1 | 114.0 | 2.187 ns | 0.317 ns |
| speed 8, seed 1 | 181.5 (175.7) | 97.7 | 113.1 | 116.5 | 117.7 | 3.846 ns | 0.317 ns |
| speed 8, seed 3 | 171.6 (172.8) | 119.5 | 129.5 | 108.7 | 105.0 | 1.986 ns | 0.317 ns |
| speed 8, seed 4 | 177.7 (154.0) | 84.9 | 134.8 | 111.9 | 118.0 | 2.490 ns | 0.359 ns |

At speed 8 the committed seed reaches 185.5 MHz against 160.5 in release 1.1. The smallest core clock over the four speed-7 seeds is 150.3 MHz (seed 1), above the aim of 148.5 MHz, against 137.5 MHz in release 1.1, and the committed seed stays 2 at both grades. RESET_N and the PLL locks reach every domain's reset synchroniser in 8.305 ns at most (speed 7, seed 3), inside one clk_host period. ecppack packed the committed seed at each grade (`bit`, `bit7`).

Placement of the committed seed at speed 7 (`runs/img/release-1.2-speed7-seed2.png`, core channels in the two halves, the display in grey below the middle).

`make region-usage` failed on seed 2 at speed 8: one flip-flop of the rear fitter, `u_rear_core.fitter.result_c1[0]_TRELLIS_FF_Q_90`, sits at (62,69), one column outside the rear region, in a slice of display logic, although the floorplan constrains it to that region (design review row 45). `flow/region_usage.py` on the other seven routes of this run finds every constrained cell inside its region. The cause in the placer was not found.

## Use of each unit

From `make unit-usage` on the netlist, checked against the routed cells of seed 2 at speed 8 (LUT4 with carry halves, two per CCU2C, and six per LUT RAM), beside the release 1.0 baseline that `make unit-growth` reads:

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

`make unit-growth` passed. The largest growth is 3.8 % in the flip-flops of the front core channel's control (988 against 952), from the registered flags of the speed-7 work; no unit gets a new EBR or multiplier.

## Units out of context

Seed 2, static placer (analytic for the camera channel), against 180 MHz for the core units, 100 MHz on the pixel and display clocks and 50 MHz on the host clock:

| Unit | Speed 8 (MHz) | Speed 7 (MHz) | Result at speed 7 |
|---|---|---|---|
| cam_channel, pixel clock / clk_core | 125.85 / 246.79 | 110.00 / 244.62 | PASS |
| projection | 208.33 | 190.88 | PASS |
| vote_engine | 229.62 | 197.86 | PASS |
| peak_engine | 237.36 | 210.13 | PASS |
| fitter | 217.53 | 186.81 | PASS |
| core_channel | 200.84 | 176.40 | MISS, a vote group's count of eight bank flags (5.67 ns, `vote_engine.g_group[0].arrived_vote` to `votes`) |
| host_unit, clk_host | 149.77 | 127.37 | PASS |
| display_unit, clk_pix | 123.75 | 107.30 | PASS |

`ooc-speed7` is named in `RELEASE_REPORTS`, so it reported MISS and did not gate. Alone at speed 7 the peak engine, the fitter and the projection now pass where release 1.1 had 164.3, 176.2 and 188.4 MHz; the causes and the rounds are in the out-of-context record.

## CI and top-level checks

`make test` inside the release passed 25 of 25 steps, among them the 41 short-frame scenarios equal to the model with every assertion active (1,942 s beside the other chains), display_new_lane among them, the four-state run, the formal bank proof with its mutants, the unit tests with their planted faults, the interface budgets of both grades (`check-io-budget`, with its selftest) and the pin document check. `make tb-coverage` covers 3,245 of 3,404 RTL lines, 95.3 % against 90 %.

## Full-length runs

`tb-full` ran the 12 scenarios side by side with a limit of 14,400 s each. Under the load of the other chains the 720p display runs took about 1.8 times their wall time of release 1.1, so full_display_rejoin_a (1,215 ms to simulate) and full_display_rejoin_b (988 ms) needed about three hours. Ten of the twelve passed with every result word and every display frame equal to the model. The two rejoin runs were still running at 02:43, when we stopped the release to keep to the time set for it, so they have not run to their end on this RTL.

The core runs, with release 1.1's worst LATENCY of the same run in parentheses:

| Scenario | Worst LATENCY | Worst result after frame end | FIFO fill up to | Wall time |
|---|---|---|---|---|
| full_density_ramp | 99,017 cycles, front (103,582) | 0.734 ms | 3,229 (rear) | 899 s |
| full_density_uniform | 43,711 cycles, front (58,168) | 0.324 ms | 64 | 901 s |
| full_density_over | 43,699 cycles, rear (52,878) | 0.324 ms | 60 | 874 s |
| full_shadowed_bridge | 65,577 cycles, front (65,577) | 0.486 ms | 571 | about 880 s |
| full_wet_third | 59,313 cycles, front (new) | 0.440 ms | 40 | about 2,880 s |

No cycle was added, and the worst LATENCY is lower than in release 1.1 because the curvature limit fails passes on these frames (3 to 8 a camera in the density runs) and a failed pass ends its candidate's fit. full_wet_third ran 16 frames on each camera of the third set's wet night road with STRIPE_ALL set, and its rear lanes fail 15 passes on curvature, 5 as singular and 1 on the coefficient range, each equal to the model.

The 720p display runs that finished, every display frame equal to the model pixel for pixel, with the trusted-lane rule:

| Scenario | Simulated | Wall time | Display frames compared, all equal to the model | Locks, worst |
|---|---|---|---|---|
| full_display_straight | 721.8 ms | 6,294 s | 43 (39 with lanes) | 1, 4 frames |
| full_display_curved | 714.3 ms | 6,202 s | 42 (38 with lanes) | 1, 17 frames |
| full_display_dashed | 714.8 ms | 6,233 s | 42 (38 with lanes) | 1, 19 frames |
| full_display_drift_fast | 403.2 ms | 4,065 s | 24 (20 with lanes), two shortenings while locked | 1, 1 frame |
| full_display_drift_slow | 422.8 ms | 4,156 s | 25 (21 with lanes), two lengthenings while locked | 1, 1 frame |

The first run of `bb878a3`, whose RTL is the same, passed the same seven core and drift runs before it was stopped.

## Accuracy

The three accuracy runs used the settings of the accuracy record (STRIPE_ALL with a reach of 0.225 m) and gave the figures of `runs/accuracy-2026-12-22-trusted-lanes.md` exactly, since the model has not changed since that record. Judged kinds (straight, curved, dashed, worn, shadowed), beside release 1.1's model on the same set:

| Set | Any lane within 10 cm | Trusted lane within 10 cm | Trusted lanes farther than 0.5 m |
|---|---|---|---|
| first | 98.79 % of 4,530 (1.1: 98.87 %) | 97.59 % (1.1: 97.75 %) | 15 of 5,304, 0.28 % (1.1: 49 of 5,629) |
| second | 99.38 % of 5,973 (1.1: 99.36 %) | 98.24 % (1.1: 98.24 %) | 4 of 7,071, 0.06 % (1.1: 113 of 7,413) |
| third | 97.77 % of 5,016 (1.1: 97.79 %) | 96.59 % (1.1: 96.57 %) | 0 of 5,510, 0.00 % (1.1: 26 of 5,563) |

Wet roads, which are reported and not judged: on the first set 570 of 672 marking frames (84.82 %) have a trusted lane within 10 cm and 26 of 651 trusted lanes stray (3.99 %); on the third set 1,668 of 1,720 (96.98 %) and 45 of 2,141 (2.10 %). The third set has now run with the changed model twice, once for its record and once here, and both gave the same totals.

## Netlist smoke test

`make gate-smoke` simulated the release netlist: reset, ID, STATUS, settings and two short frames a camera, every result word equal to the model (front LATENCY 34,863 and 44,154 cycles, rear 34,825 and 44,076, the same as releases 1.0 and 1.1).

## Not run or not met

- `region-usage` failed (above), so the release does not pass every step, and the floorplan document keeps release 1.1's region tables.
- full_display_rejoin_a and full_display_rejoin_b did not run to their end, so the 720p rejoins have not run with the trusted-lane display. Their short-frame versions (display_rejoin_a to display_rejoin_c) pass in `make test`.
- The core channel misses 180 MHz alone at speed 7 (176.40 MHz), reported through `RELEASE_REPORTS`.
- The hold results assume a clock skew of 0.2 ns within one primary clock network, which no tool in the flow measures.
- The interface budgets rest on assumed sensor, serializer, board and clock-network figures, marked in the interface document; `make check-io-budget` checks the arithmetic, not the assumptions.
- The netlist smoke test is a zero-delay simulation of two short frames a camera, with the testbench's own models of the multiplier and block RAM.
