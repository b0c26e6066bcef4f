# Top-level testbench, full-length run, 2026-12-21

We ran `make tb-full` on the integrated design: full 720p frames on both cameras from the density scenes of `tests/cases/scenes`, three frames a camera after setup, with the front pixel clock at +80 ppm and the rear at -60 ppm, each drifting by 20 ppm. The bit-exact model took the FIFO entries that the core read, and every result block read over SPI was compared with it word for word. All three scenarios passed.

The tree was the working tree on top of commit `8113dd7`, with the integrated top level, the fitter and a point FIFO change not yet committed. `rtl/files.f` did not list the five `fit_*` files that `fitter.sv` instances yet, so the run used a copy of the list with them added.

| Scene | Points a frame | Results equal to the model | DROPPED | Worst LATENCY | Worst result seen after frame end | FIFO fill up to | Wall time |
|---|---|---|---|---|---|---|---|
| density_uniform | 57,600 | 6 of 6 | 0 | 57,737 cycles | 0.428 ms | 87 | 123 s |
| density_ramp | 57,600 | 6 of 6 | 0 | 108,651 cycles | 0.805 ms | 3,242 | 127 s |
| density_over | 58,000 | 6 of 6, DENSE set | 0 | 52,805 cycles | 0.391 ms | 96 | 105 s |

The points read from the FIFO were also compared with the model's marking points of each frame sent, and matched on all 18 frames. With VOTES equal to the model and no point dropped, no vote was lost. Peaks, candidates and coefficients are part of the compared words. The ramp fills the point FIFO to about 3,240 entries, close to the specification's estimate, and that backlog is what raises its latency. The latency at the pins is measured from the last region pixel at the camera pins to the start of the IRQ_STATUS read that saw the result, so it is an upper bound on the publication time.

From the ramp log:

    front: 4 frames sent, 3 point lists checked, 3 results read (3 matched, 0 invalid), 3 publications, worst LATENCY 108337 cycles, worst result seen 0.803 ms after frame end, FIFO fill up to 3231
    rear: 4 frames sent, 3 point lists checked, 3 results read (3 matched, 0 invalid), 3 publications, worst LATENCY 108651 cycles, worst result seen 0.805 ms after frame end, FIFO fill up to 3242
    SPI: 33 bursts, worst MISO setup margin 34.1 ns, hold margin 114.1 ns; display: 3 frames
    60.351 ms simulated in 126.9 s

The same testbench passed the 13 short-frame scenarios of `make tb-test` (4 min 47 s wall on two jobs). `make tb-coverage` ran them again with line coverage and reports 2,144 of 2,297 RTL lines, 93.3 %. The lowest file is `fit_solver.sv` at 62.6 % (206 of 329 lines), then `host_registers.sv` at 94.5 %.

Not checked here:

- The display image. The display overlay is not in the top yet, and the testbench checks only the raster size at the display pins.
- More than three frames a camera at full length.

## Rerun on the final RTL

After the multiplier registers, the reset copies, the fitter commit stage and the FIFO fix, `make tb-full` and `make tb-coverage` were run again on the RTL of `0ed2d77` (the tree at `6a1d791`, clean). All three full-length scenarios passed with every result word equal to the model, no point dropped and VOTES equal to the model:

| Scene | Worst LATENCY | Worst result seen after frame end | FIFO fill up to |
|---|---|---|---|
| density_uniform | 58,122 cycles | 0.431 ms | 87 |
| density_ramp | 109,036 cycles | 0.808 ms | 3,242 |
| density_over (DENSE set) | 53,094 cycles | 0.394 ms | 96 |

    rear: 4 frames sent, 3 point lists checked, 3 results read (3 matched, 0 invalid), 3 publications, worst LATENCY 109036 cycles, worst result seen 0.808 ms after frame end, FIFO fill up to 3242

Line coverage of the 13 CI scenarios is now 2,260 of 2,412 RTL lines, 93.7 %, with `fit_solver.sv` lowest at 63.5 %. The `make tb-test` run of the clean-checkout CI on `0a41918` (same RTL) passed 13 of 13.
