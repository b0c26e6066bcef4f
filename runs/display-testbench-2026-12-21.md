# Display scenarios and the integrated top-level testbench, 2026-12-21

The display unit was checked against the model at the pins in 13 short-frame scenarios in CI and seven 720p scenarios outside it. Every display frame compared was equal to the model's image of its snapshot, pixel for pixel, along with its size, its sync positions, its active rows and the lock rule. The checks are described in `doc/verification.rst` (Display checks).

## CI scenarios on the integrated RTL

`make tb-test` and `make tb-coverage` ran on a copy of the tree equal to commit `1fc1ed5` (the RTL of the full-size run in `runs/pnr-2026-12-21-display-closure.md`). Both passed all 35 scenarios, the 13 display scenarios among them, with six jobs. Line coverage of the RTL is 2,946 of 3,089 lines, 95.4 %.

From the display scenarios' logs:

    ci_display_copy:   display: 27 frames, 25 compared, 25 equal to the model (22 with lanes), 1 cut by a reset, 2 locks (worst 10 frames), start less front frame end less D from -210 to -60 clocks at the pins
    ci_display_reset:  display: 37 frames, 35 compared, 35 equal to the model (23 with lanes), 1 cut by a reset, 2 locks (worst 7 frames), start less front frame end less D from -458 to 10 clocks at the pins, 1 shortened and 0 lengthened while locked, 9 frames checked one frame late

The short-frame display settings are 320 x 128 active, 480 clocks by 250 lines, so that a display frame is as long as a short camera frame. Locks took at most 10 frames against the limit of 11 or 12 that the specification gives for those settings. At the pins the frame start less the front frame end less D stayed within -464 and +12 clocks against the allowed -496 to +16.

The drift scenarios run the front pixel clock at +100 ppm and -100 ppm against the reference for about 66 ms, with two corrections of one line each while locked. The rejoin scenarios stop the front clock and restart it at eight phases between them, including the phase that needs the most lengthening.

## 720p scenarios

The seven `full_display_*` scenarios ran at 720p with the display RTL of this commit except the snapshot crossing, which had a reset fix added afterwards (md5 619ddf0e against ab62b9e7 now). That fix concerns resets and missed frame ends, which none of the seven contain. All seven passed, with every frame equal to the model:

| Scenario | Frames and checks | Wall time |
|---|---|---|
| straight, curved, dashed | about 0.72 s simulated each | 6,122 to 6,154 s |
| drift +100 ppm, -100 ppm | two corrections each, lock held | 5,139 and 5,299 s |
| rejoin at -1.1 lines | locked in 25 frames against the limit of 27 | 7,280 s |
| rejoin at -400 lines | locked in 12 frames | 8,114 s |

The wall times were taken on a machine loaded by other runs, at a load of 15 to 48.

## Full-length density and shadowed-road runs on the final RTL

The three density scenarios and the road under a bridge (`full_shadowed_bridge`, where the stripe test keeps the shaded paint) ran at full 720p on the same copy of the tree as the CI runs, equal to `1fc1ed5`. All four passed with every result word equal to the model, the FIFO entries equal to the model's points and no point dropped, 261 to 276 s each on four jobs:

| Scene | Worst LATENCY | Worst result seen after frame end | FIFO fill up to |
|---|---|---|---|
| density_uniform | 58,165 cycles | 0.431 ms | 64 |
| density_ramp | 103,579 cycles | 0.768 ms | 3,229 |
| density_over (DENSE set) | 52,875 cycles | 0.392 ms | 60 |
| shadowed_bridge | 65,574 cycles | 0.486 ms | 571 |

    front: 4 frames sent, 3 point lists checked, 3 results read (3 matched, 0 invalid), 3 publications, worst LATENCY 103579 cycles, worst result seen 0.768 ms after frame end, FIFO fill up to 3224
    rear: 4 frames sent, 3 point lists checked, 3 results read (3 matched, 0 invalid), 3 publications, worst LATENCY 98498 cycles, worst result seen 0.730 ms after frame end, FIFO fill up to 3229

## Not checked

- The 720p display runs were not repeated on the final snapshot crossing, and the 720p resets and the copy case were run only in short frames.
- DE and data timing against the forwarded display clock at the pins.
- The pin allowance of 16 clocks around the lock window keeps about 4 clocks in hand (+12 seen).
