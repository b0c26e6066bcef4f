# Stripe test for paint in shadow, 2026-12-21

The marking-point rule now has a second test for pixels that fail LUMA_MIN: the stripe test of the specification (Marking points), with its reach from a new settings word STRIPE at offset 17 (interface document, Settings block, Stripe reach). The word is zero at reset, which turns the test off. The rule is the one measured on a copy of the model in the second accuracy record, unchanged. It went into the specification, the model, the camera channel RTL, the host settings, the accuracy tool and the top-level testbench, which now derive the word from the homography they load.

All figures below come from the working tree on top of commit `d18b763`, with this change and other work in progress (display unit, host registers, core timing) not yet committed.

## Accuracy

`make accuracy` and `make accuracy-second` give exactly the figures of the model copy that measured the rule. Every row of both `lanes.csv` files (6,611 and 7,710 lanes) is equal to the copy's, so the 16-bit fields and the saturated reach change nothing on these roads.

| Set | Marking frames within 10 cm, five kinds | Shadowed | Stray lanes | Stray and trusted |
|---|---|---|---|---|
| First, before | 4,429 of 4,530, 97.77 % | 87.50 % | 317 of 6,514 | 213 of 6,211 |
| First, stripe test | 4,479 of 4,530, 98.87 % | 95.95 % | 291 of 6,611 | 210 of 6,330 |
| Second, before | 5,882 of 5,973, 98.48 % | 94.42 % | 250 of 7,673 | 113 of 7,340 |
| Second, stripe test | 5,935 of 5,973, 99.36 % | 98.77 % | 214 of 7,710 | 113 of 7,413 |

    first:  judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 4479 of 4530, 98.87 %
            points per frame: median 5970, largest 25493, 0 frames above 57,600
    second: judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 5935 of 5973, 99.36 %
            points per frame: median 5989, largest 9981, 0 frames above 57,600

With the trust rule, 97.75 % (first, 51 frames lost to the rule) and 98.24 % (second, 67 lost) of the marking frames have a trusted lane within 10 cm.

## Row buffers

The test reads row v at u + s (R + 1), up to R + 1 columns ahead of or behind the pixel. Ahead of the stream the row is still in the buffer of the row above, and behind it that buffer already holds row v + 1, so a copy of row v (`line_behind`, one EBR) serves the reads behind. The reads ahead need a second read port on the row above, which is free only when its own read and write share one port in read-before-write mode.

Yosys did not keep that shared port. With a second read port on the memory it built the row above twice, and the first place-and-route showed 12 EBR for the camera channel instead of 11. A small test of one write and two reads gave two DP16KD and 73 LUTs, and one DP16KD once the second read was removed. The row above is now an instantiated DP16KD (`rtl/platform/ecp5_row_buffer.sv`) with port A in READBEFOREWRITE, and the netlist shows that setting. The reads that can meet a write of port A in the same cycle, the clamped columns of the last two pixels ahead and the first two behind, are taken from the Sobel window instead.

## Camera channel out of context

`make ooc UNIT=cam_channel` (pclk 100 MHz, core clock 180 MHz), on the tree before and after the change, three seeds each. The worst pixel-clock path is the two-iteration CORDIC stage in every run but one, and no path of the new logic is the worst.

| Speed, seed | pclk before | pclk after | core clock before | core clock after |
|---|---|---|---|---|
| 8, 1 | 132.10 MHz | 109.60 MHz | 190.62 MHz | 180.47 MHz |
| 8, 2 | 123.27 MHz | 114.80 MHz | 184.23 MHz | 191.31 MHz |
| 8, 3 | 124.42 MHz | 121.45 MHz | 190.84 MHz | 188.54 MHz |
| 7, 1 | 113.35 MHz | 103.65 MHz | 160.98 MHz | 163.45 MHz |
| 7, 2 | 104.88 MHz | not placed | 162.52 MHz | not placed |
| 7, 3 | 111.50 MHz | 112.32 MHz | 164.77 MHz | 163.19 MHz |
| 7, 4 | not run | 102.85 MHz | not run | 162.89 MHz |

    pclk  100.00  109.60  9.6%  PASS      (speed 8, seed 1)
    9.12  pclk  pclk  u_cordic.y_stage_TRELLIS_FF_Q_45.Q -> u_cordic.z_stage_TRELLIS_FF_Q_39.DI

The channel grows from 2,259 to 2,567 LUT4 and carry halves, from 1,660 to 1,830 flip-flops and from 10 to 11 EBR (speed 8, seed 1). The pixel clock keeps at least 2.8 % over 100 MHz, which is 38 % over 74.25 MHz, at both grades. At speed 7 and seed 2 the static placer did not converge (RAM overlap held at 36 % for 20,000 iterations) and was stopped after 30 minutes, so seed 4 was run in its place. The core clock misses 180 MHz at speed 7 before and after the change, on the FIFO read side, which this change does not touch.

## Density scenes

The density scenes had a black background with stripes at 118 (below LUMA_MIN) and 138. A 118 stripe on black is narrow paint to the stripe test, and with the STRIPE word of the density pose (R from 24 to 59) a frame had about 108,000 points instead of 57,600. The background is now 92 and the counted level 142. No 3x3 window of 92 and 118 reaches a magnitude of 200, so the stripe test never decides in these frames, and `count_points` now counts the pixels it would decide and the renderer throws on any.

All 144 density frames (three kinds, 24 frames, two cameras) hit every row target with the model: 57,600 points a frame for uniform and ramp and 58,000 for over. The points are the same with the STRIPE word zero, derived from the density pose, at the smallest reach and at both fields 65535. The margins to the magnitude threshold shrink to 206 and 190 (246 and 132 before), as the scene document says.

`tb-full` with the RTL passed on the three density scenarios and a new full-length scenario on `shadowed_bridge`, where the stripe test adds about 4,000 points a frame on the front camera. Every point list and result word equalled the model, and no point was dropped.

| Scenario | Worst LATENCY | Worst result after frame end | FIFO fill up to |
|---|---|---|---|
| full_density_uniform | 58,037 cycles | 0.430 ms | 64 |
| full_density_ramp | 103,483 cycles | 0.767 ms | 3,229 |
| full_density_over (DENSE) | 52,779 cycles | 0.391 ms | 60 |
| full_shadowed_bridge | 65,446 cycles | 0.485 ms | 571 |

## Tests

- The camera smoke test has nine new frames, eight of them with the test on: shaded paint on a shadowed road with stripes at both image sides, reaches from 2 to saturated, noise below LUMA_MIN and horizontal bands with gx zero. The test keeps 947 points and drops 1,960 there, and the RTL matched on all 47 frames (7,407 entries). Three planted faults in scratch copies of `gradient.sv` each failed it: no substitute for the clamped column ahead (1 frame wrong), the same behind (1 frame) and the read ahead one column short (6 frames).
- A black density background fails the renderer with 101,778 edges left to the stripe test.
- `make model-tests`, `model-smoke`, `scene-test`, `accuracy-smoke` and `lint` pass, and the host smoke test reads STRIPE at reset and checks the committed fields.
- `make tb-test` ran with `TB_TIMEOUT=3000`, because six display scenarios timed out at 900 s while the machine ran at a load of about 40. 33 of 34 scenarios passed. `ci_display_core_reset` failed with a published result that was never read. It fails as well, in another way, on a later copy of the tree with the STRIPE word left at zero, and an earlier state of the tree passed it both with and without the word, so the failure lies in the display and host work that changed in between.
- The host smoke, peak, core and fitter smoke tests pass. One `make unit-smoke` stopped in the peak smoke test on a cut log line in its shared default output folder, and the test passed when run again into a folder of its own.
- The rule's unit tests in `make model-tests` (13 under `stripe`) pass on this model. The RTL is compared with the model in the full-length runs and with a Python reference of the same rule in the camera smoke test.

## Not done or not checked

- The RTL ran only a few frames of one shadowed road. The accuracy figures come from the model.
- The gate-level netlist has not been simulated with the instantiated DP16KD.
- The whole device was not placed and routed with the change.
