# Four seeds at both grades with IO_EDGES and the result CRC, 2026-12-23

The first whole-device routes of the IDDRX1F camera inputs, the disp_pclk inversion and the bit-serial result CRC. Both runs are `make seeds` and `make seeds7` from one netlist (37,870 LUT4 with carry halves, 43,879 flip-flops), static placer, committed seed 2.

## First run (netlist of `ef80d8a`, floorplan of `716c438`)

Seven routes met every clock, crossing and hold check. Seed 4 at speed 7 failed one crossing:

    48  SPI pins   async   clk_ref   3   4.214   4.000   -0.214  FAIL

The placer put the first synchroniser flop of CS_N at (58,50), 50 rows below its pin at (74,0), and the route took 4.214 ns against the 4.0 ns that the SPI budget assumes (interface document, SPI transfers). The other seven routes took 0.96 to 2.56 ns. Nothing keeps these flops near their pins, so the route length follows the placement of the host unit.

Fix (`3b32039`): `flow/floorplan.py` keeps `u_host.u_spi.u_pins.*` in a region of columns 68 to 82 and rows 1 to 8, below the SPI pins at columns 74 to 76.

## Second run (`3b32039`)

Every route meets every clock, every crossing and every hold check.

| Route | Core clock (MHz) | Pixel clock | SPI pin routes (ns) | Smallest crossing margin (ns) | Hold slack (ns) |
|---|---|---|---|---|---|
| speed 8, seed 2 | 172.0 | 114.4 | 0.764 to 1.288 | 2.334 | 0.317 |
| speed 8, seed 1 | 184.8 | 99.1 | 0.858 to 1.231 | 2.303 | 0.317 |
| speed 8, seed 3 | 183.4 | 122.4 | 0.902 to 1.091 | 2.909 | 0.317 |
| speed 8, seed 4 | 195.0 | 110.8 | 0.898 to 1.097 | 2.903 | 0.263 |
| speed 7, seed 2 | 158.0 | 98.6 | 0.819 to 1.197 | 1.992 | 0.394 |
| speed 7, seed 1 | 144.4 | 97.1 | 0.819 to 1.359 | 1.842 | 0.394 |
| speed 7, seed 3 | 159.7 | 99.2 | 0.977 to 1.254 | 2.746 | 0.363 |
| speed 7, seed 4 | 160.8 | 96.0 | 0.953 to 1.252 | 1.551 | 0.363 |

Against release 1.2 (`075d094`): speed 8 179.0, 181.5, 171.6 and 177.7 MHz, speed 7 159.8, 150.3, 171.1 and 169.8 MHz. The smallest speed-7 core clock falls from 150.3 to 144.4 MHz (seed 1), below the speed-7 aim of 148.5 MHz, while every seed still meets 135 MHz. Its worst path is the result writer's word step in the rear core channel, which the bit-serial CRC added:

    clk-to-q  0.46  0.46 Source u_rear_core.word_select_TRELLIS_FF_Q_1.Q
    logic     0.21  3.39 Source u_rear_core.word_lane_TRELLIS_FF_Q_CE_LUT4_Z.F
    logic     0.21  3.98 Source u_rear_core.word_select_TRELLIS_FF_Q_1_LSR_LUT4_Z.F
    setup     0.36  6.93 Source u_rear_core.word_select_TRELLIS_FF_Q_1.LSR
    1.23 ns logic, 5.69 ns routing

The word select's enable and reset come from one LUT each, placed apart from the 34 flip-flops they drive. A registered word step would remove both LUTs from the path; it was not tried in this run.

`make unit-growth` on the netlist of this run passes. The largest growths over release 1.0 are the flip-flops of the core channel control rows (+8.0 % front, +7.9 % rear) and their LUT4 (+3.2 %, +4.5 %). The host unit and the camera channels, which carry IO_EDGES, are within 1 % of release 1.0.

![placement, speed 7 seed 1](img/pnr-r13-speed7-seed1.png)

Not run: bitstreams, the full-length runs and the out-of-context runs of every unit on this netlist (the core channel alone was run on the CRC's own branch, `runs/ooc-2026-12-23-result-crc.md`).
