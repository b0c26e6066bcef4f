# Four seeds at both grades with the rejoin, per-set capture fields and the frame-end event queue, 2026-12-24

The routes of three RTL changes: the monitor's clock timer restarts at a start-of-frame, the capture fields are kept per settings set, and the core channel keeps up to eight frame-end events so that each frame's LATENCY counts from its own event. A fourth change, found by the rejoin scenarios, keeps a camera release with HSYNC high from counting as an HSYNC edge. Every run is `make seeds` and `make seeds7` from one netlist, static placer, committed seed 2.

## First run: the pop decision in one cycle (`90e3ab0`)

Six routes finished before the run was stopped, all meeting 135 MHz. The queue's pop decision became the worst core path on every one of them:

| Route | speed 8 s1 | s2 | s4 | speed 7 s1 | s2 | s4 |
|---|---|---|---|---|---|---|
| Core clock (MHz) | 156.8 | 172.6 | 169.2 | 143.0 | 148.8 | 147.0 |

    clk-to-q  0.46  0.46 Source u_front_core.event_read_..._TRELLIS_FF_Q.Q
    logic     0.21  2.05 Source u_front_core.event_queue.0.0$DPRAM_COMB1.F
    logic     0.21  3.44 Source u_front_core.event_queue.0.0_DO_LUT4_Z_D_LUT4_Z.F
    logic     0.21  5.66 Source u_front_core.count_known_LUT4_C_Z_LUT4_Z_1.F
    logic     0.21  6.41 Source u_front_core.event_read_TRELLIS_FF_Q_CE_LUT4_Z.F
    setup     0.00  6.99 Source u_front_core.event_read_TRELLIS_FF_Q_2.CE
    1.71 ns logic, 5.28 ns routing          (speed 7, seed 1)

The LUT RAM read of the head, a 4-bit subtract against the open frame count, the pop and the read pointer's enable shared one cycle. Fix (`ca0f305`): the head's count bits are registered out of the LUT RAM, and an end-of-frame entry leaves a request that is served a few cycles later (assertion event_served).

## Second run: registered count bits (`ca0f305`)

Stopped after four routes. The subtract, the match, the pop and the pointer now formed seven LUT levels from registers: speed 7 seeds 3 and 4 reached 142.2 MHz on `u_rear_core.head_key -> event_wanted.CE` and `u_front_core.frame_count -> head_moved.DI` (7.03 ns, 5.11 ns of it routing). Speed 8 seeds 2 and 4 gave 165.3 and 158.4 MHz. Fix (`c43f191`): the compare with the open frame count is made a cycle ahead into two flags, so the decision is an AND of registered bits, and a frame that opens waits a cycle like a moved head.

## Third run: compare a cycle ahead (`c43f191`)

Speed 8 met every check on all four seeds (169.3 to 185.1 MHz). At speed 7 seed 2, the committed seed, failed the core clock at 127.9 MHz and seed 1 the display pixel clock at 74.1 MHz against 74.25:

    clk-to-q  0.46  0.46 Source u_rear_core.peak_engine.busy_TRELLIS_FF_Q.Q
    routing   3.20  3.66 Net u_rear_core.peak_busy (84,74) -> (101,37)
    logic     0.21  3.87 Source u_rear_core.peak_engine.accept_LUT4_Z.F
    routing   3.40  7.27 Net u_rear_core.peak_engine.accept (101,37) -> (84,74)
    setup     0.00  7.82 Source u_rear_core.peak_engine.busy_TRELLIS_FF_Q.CE

The event queue was on neither path. The peak engine's accept LUT was placed 37 rows from the flip-flop it enables, a placement of this netlist only. The rejoin scenarios meanwhile showed the HSYNC fault at a camera release (design review row 68), so the RTL changed again before any fix of the placement was tried.

## Fourth run (netlist of `fdae9a5`)

Every route meets every clock, every crossing and every hold check.

| Route | Core clock (MHz) | Pixel clock | SPI pin routes (ns) | Smallest crossing margin (ns) | Hold slack (ns) |
|---|---|---|---|---|---|
| speed 8, seed 2 | 179.5 | 93.3 | 0.763 to 1.260 | 2.740 | 0.317 |
| speed 8, seed 1 | 191.3 | 110.1 | 0.816 to 1.301 | 2.699 | 0.359 |
| speed 8, seed 3 | 183.7 | 114.0 | 0.838 to 1.247 | 2.546 | 0.317 |
| speed 8, seed 4 | 176.1 | 117.0 | 0.838 to 1.304 | 1.760 | 0.317 |
| speed 7, seed 2 | 163.2 | 80.8 | 0.964 to 1.421 | 2.044 | 0.295 |
| speed 7, seed 1 | 169.4 | 103.1 | 1.006 to 1.486 | 2.514 | 0.394 |
| speed 7, seed 3 | 149.5 | 99.0 | 0.879 to 1.474 | 2.224 | 0.363 |
| speed 7, seed 4 | 149.2 | 102.9 | 0.914 to 1.465 | 2.535 | 0.363 |

Against the routes of `3b32039` (speed 8 172.0, 184.8, 183.4 and 195.0 MHz, speed 7 158.0, 144.4, 159.7 and 160.8 MHz) the smallest speed-7 core clock rises from 144.4 to 149.2 MHz, above the speed-7 aim of 148.5 MHz. The two slowest speed-7 paths are the result writer's word step, as before, and a projection sine EBR output:

    seed 4  6.70 ns  u_rear_core.word_select_TRELLIS_FF_Q.Q -> u_rear_core.word_select_TRELLIS_FF_Q.LSR   (5.47 ns routing)
    seed 3  6.69 ns  u_rear_core.projection.u_sine.block.block.DOA6 -> u_rear_core.projection.direction_TRELLIS_FF_Q_13.M

The frame-end event rows of the crossing list (the toggle and the four count bits) take 1.58 and 1.87 ns against 7.407 ns, and the capture-field rows, 198 paths each, 2.42 and 2.58 ns against 13.468 ns (speed 7, seed 1). The placement of speed 7 seed 4 is in `runs/img/pnr-2026-12-24-speed7-seed4.png`.

Other checks on this netlist:

- `make unit-growth` passes. The largest growths over release 1.0 are the LUT4 of the core channel control rows, +8.7 % front and +9.7 % rear (1,657 against a limit of 1,661), of which the queue's nine TRELLIS_DPR16X4 take 54. The host unit's flip-flops grow by 7.1 % (2,988) and the camera channels' LUT4 by 3.7 % and 5.3 %.
- `make gate-smoke` passes: every result word of two frames of both cameras equal to the model, every CRC word checked.
- `make check-io-budget`, `make region-usage`, `make unit-usage`, `make bit` and `make bit7` pass, and `make four-state` passes on `fdae9a5`.

Not run on this netlist: the twelve full-length runs, the coverage run and the out-of-context runs of every unit.
