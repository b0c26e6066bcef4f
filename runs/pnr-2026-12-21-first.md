# First full place and route, 2026-12-21

We took the whole design through Yosys and nextpnr-ecp5 (`--85k --package CABGA381`, `--placer static`, seed 1) for the first time. The camera, pixel and host clocks pass with wide margins on both grades. The core clock misses 135 MHz in every run so far, and the cause in each is a fitter multiplier whose operands or product cross a long net.

## Runs

| Run | Commit | Netlist | Floorplan | Speed | clk_core | front_pclk | rear_pclk | clk_pix | clk_ref |
|---|---|---|---|---|---|---|---|---|---|
| A | `b379e36` | fitter snapshot | none | 8 | 103.65 MHz FAIL | 114.57 | 114.59 | 176.65 | 117.74 |
| B | `b379e36` | same as A | none | 7 | 113.92 MHz FAIL | 98.00 | 107.23 | 159.97 | 102.33 |
| C | `009d4b8` | final fitter | none | 8 | 116.39 MHz FAIL | 120.38 | 115.34 | 181.72 | 112.02 |
| D | `009d4b8` | same as C | halves | 8 | 128.88 MHz FAIL | 116.97 | 120.66 | 185.87 | 117.72 |

Run A and B were `make -j2 pnr pnr7`, and took 15.5 minutes wall for both. C and D ran side by side on the netlist of the working tree at `009d4b8`, 12 and 13 minutes each. A third run with the heap placer and the floorplan was stopped after its placement estimate (88 MHz) came out below the static placer's (104 MHz).

Utilisation of run D against the unit estimates of the requirements (LUT4 counts include both halves of every carry cell, taken from the placed cells by hierarchy):

| Unit | LUT4 | FF | EBR | MULT18 | Estimate LUT / EBR / MULT |
|---|---|---|---|---|---|
| Camera capture, gradient, marking points, FIFO, each | 2,074 / 1,922 | 1,717 | 10 | 0 | 3,500 + part of 3,000 / 2 + 3 + 1 / 0 |
| Projection, each | 1,953 | 1,995 | 1 | 6 | rest of 3,000 / - / 10 |
| Vote engine, each | 4,197 | 7,955 | 32 | 32 | 10,500 / 32 / 32 |
| Peak suppression, each | 1,544 | 974 | 3 | 0 | 2,500 / 2 / 0 |
| Fitter, each | 4,363 | 4,897 | 8 | 12 | 4,500 / 10 / 12 |
| Core channel control, each | 1,027 / 1,160 | 770 | 0 | 0 | - |
| Host unit | 1,262 | 2,510 | 2 | 0 | 1,500 / 2 / 0 |
| Carry cells without a hierarchy name | 2,930 | 64 | 0 | 0 | |
| Total | 34,488 (41 %) | 39,191 (47 %) | 110 of 208 | 100 of 156 | 52,000 / 106 / 110 |

The display overlay is not built, which leaves its 2,500 LUTs, 4 EBR and 2 multipliers out of the total.

## Cause and fix

Run A's worst core path was a fitter register at column 68 feeding a multiplier at column 9, 59 columns away:

    clk-to-q  0.40  Source u_rear_core.fitter.datapath.shared_a_20_TRELLIS_FF_Q_13.Q   (68,57)
    routing   2.87  Net shared_a_20[15] (68,57) -> (9,58)
    logic     3.07  MULT18X18D
    routing   3.31  Net ..._P9[20] (9,58) -> destination
    total     9.65 ns (3.46 ns logic, 6.19 ns routing)

The vote engine of one camera filled the left half, the other one the middle, and both fitters the right, so the fitters took multipliers wherever rows were free. `flow/floorplan.py` now keeps every cell of `u_front_core` in the left half and of `u_rear_core` in the right half before placement. On the same netlist it raised the core clock from 116.39 MHz (run C) to 128.88 MHz (run D), and it is in the default flow from this run on. Pictures: `img/pnr-b379e36-speed8-static.png` (run A) and `img/pnr-009d4b8-speed8-floorplan.png` (run D), coloured by unit: front and rear vote engine orange and dark orange, peak yellow, fitter red and dark red, projection and control green, camera channels blue, host purple.

Run D's worst path is still a fitter multiplier, now with shorter nets on both sides:

    clk-to-q  0.40  Source u_rear_core.fitter.datapath.zz_line_TRELLIS_FF_Q_61.Q   (88,54)
    routing   1.78  Net zz_18[0] -> (88,34)
    logic     3.07  MULT18X18D wx_high_18
    routing   2.51  Net ..._P9[3] -> wxz2_high_19 register
    total     7.76 ns (3.46 ns logic, 4.30 ns routing), against 7.41 ns

The multiplier alone is 3.07 ns at speed 8 because Yosys never uses its internal registers, so a fabric register to fabric register path through it leaves about 3.9 ns for both nets. The next fix is to give every multiplier of the fitter and the projection input and output registers that feed or are fed by nothing else, so the placer can put them beside the DSP and each long net gets a cycle of its own.

## Not checked

- Only the worst path of each clock is reported by nextpnr, so the number of failing core paths behind it is unknown.
- Hold: nextpnr 0.11 reported no hold or minimum-delay violation in any run. Its ECP5 model gives the global clock nets no delay, so hold is checked only against zero skew.
- Seeds other than 1 were not run.
