# Core channel alone with the result CRC, 2026-12-23

The core channel now forms the CRC-32C of result words 0 to 30 and writes it as word 31 (interface document, Result CRC). We ran `make ooc UNIT=core_channel FREQ=180` at speed 8 and with `OOC_SPEED=7` (seed 2, static placer) on the commit before the change (`ddc1264`, from an export of its tree) and on the change, to see whether the CRC paths limit the unit. The first form took a whole word per cycle and added no cycle. It broke the unit growth rule, so it was replaced by a bit-serial CRC, which adds 961 cycles before the publication (last section).

## Cause and fix

The first form wrote each step as a function of a constant matrix and left the mapping to ABC. It mapped the running update and the two-step final value up to five LUT levels deep, because these cones lie off the unit's deepest path and ABC recovers area there. At speed 8 the running register then became the worst path of the unit:

    Info:   clk-to-q  0.40  0.40 Source crc_TRELLIS_FF_Q_13.Q
    ...
    Info:      logic  0.18  4.94 Source crc_TRELLIS_FF_Q_31_DI_LUT4_Z.F
    Info: 1.29 ns logic, 3.77 ns routing
    Info: Max frequency for clock 'clk': 197.59 MHz (PASS at 180.00 MHz)

Both steps are now built of LUT4 instances (`ecp5_xor4`, `ecp5_xor_tree`). One LUT forms the register XOR the word for each bit, and each output bit XORs at most 21 of those in groups of four, so no path is deeper than four levels. Keep attributes on the group nets did not help, because ABC rebuilt the cones across them (five and six levels). The matrices still come from the polynomial at elaboration, and simulation uses the plain XOR of the same masks.

## Runs

Core clock in MHz against 180, with the worst path of each run:

| RTL | Speed 8 | Worst path at speed 8 | Speed 7 | Worst path at speed 7 |
|---|---|---|---|---|
| before (`ddc1264`) | 200.84 | `vote_engine.g_group[3].arrived_saturated` to `saturated` (4.98 ns) | 176.40 | `vote_engine.g_group[0].arrived_vote` to `votes` (5.67 ns) |
| CRC mapped by ABC | 197.59 | `crc[13]` to `crc[31]` (5.06 ns, five LUT levels) | 168.58 | `write_lost` to the enable of `match_dist` (5.93 ns) |
| CRC of LUT4 trees (`e14dff1`) | 198.77 | `projection.s_sum[0]` to `projection.x_shifter.result` (5.03 ns) | 171.76 | `fitter.fitting` to `fitter.fetching` (5.82 ns, 4.32 ns of routing) |
| bit-serial, 32-way select into a register (not committed) | not run | | 179.02 | `next_bit[1]` to `crc_bit` (5.59 ns, five LUT levels) |
| bit-serial, byte select (`d73a9ac`) | 202.14 | `projection.u_sine` ROM output to `projection.direction` (4.95 ns) | 178.64 | `projection.u_sine` ROM output to `projection.direction` (5.60 ns) |

The figures before the change equal those of the release 1.2 run. After it, neither worst path passes through the CRC. The speed-7 figure is lower by 4.6 MHz on a fitter state decode that the change does not touch, within the 170 to 185 MHz that the placement of each netlist gave in the earlier speed-7 rounds (`runs/ooc-2026-12-22-speed7-core.md`). The flow reports only the worst path, so the delay of the CRC paths themselves after the change is not known, only that it is below 5.03 ns at speed 8 and 5.82 ns at speed 7.

## Resources

Cells of the unit alone after synthesis (carry chains unchanged at 2,588 CCU2C):

| RTL | LUT4 | Flip-flops |
|---|---|---|
| before | 7,109 | 15,555 |
| CRC mapped by ABC | 7,425 | 15,620 |
| CRC of LUT4 trees | 7,576 | 15,620 |
| bit-serial, byte select | 7,199 | 15,595 |

The CRC takes 467 LUT4 and 65 flip-flops in each core channel: 32 LUT4 for the register XOR the word, about 220 and 180 for the two trees, and the running, final and enable registers. The LUT4 trees cost 151 LUT4 more than ABC's mapping.

Against the release 1.0 baseline, `flow/unit_usage.py` on the netlist of `make synth` gives the control row of the front core channel 1,966 LUT4 against 1,522 (+29.2 %) and 1,053 flip-flops against 952 (+10.6 %), and the rear one +29.9 % and +10.5 %. Both miss the rule that no unit grows by more than a tenth, so `make unit-growth` and the release that runs it fail. A 32-bit CRC in one cycle needs a few hundred LUT4 at any depth, and a narrower one would add cycles, so this is listed as a known issue and not fixed here.

## Not run

The whole device was not placed and routed with the change, and the netlist smoke test, which now checks CRC against the words read, did not run. The CRC paths alone were not timed.

## Bit-serial CRC

The specification now forms the CRC one bit per core cycle (Frame-end budget). res_wdata holds each word for a slot of 32 cycles, and the CRC register takes one of its bits a cycle. Word 31 is loaded at the edge that takes in bit 31 of word 30, so it is the inverted step of that bit, one LUT level in front of the data register. The matrices, `ecp5_xor4` and `ecp5_xor_tree` are gone. Publication comes 998 cycles after the fitter finishes instead of 37, and PUBLISH_LEAD is 933.

The first form selected the bit of the cycle from res_wdata with a 32-way multiplexer straight into the CRC step. In the whole-device route of `make unit-usage` (speed 8, seed 2) that was the worst core-clock path, `slot_cycle` to `crc` in 6.09 ns (164.18 MHz against 135.01). The second form put the select into a register of its own. At speed 7 that select was the worst path of the unit alone:

    Info:   clk-to-q  0.46  0.46 Source next_bit_TRELLIS_FF_Q_1.Q
    ...
    Info:      logic  0.21  5.46 Source crc_bit_TRELLIS_FF_Q_DI_LUT4_Z.F
    Info: 1.50 ns logic, 4.09 ns routing
    ERROR: Max frequency for clock 'clk': 179.02 MHz (FAIL at 180.00 MHz)

A byte of the word is now loaded every eight cycles into a shift register whose bit 0 feeds the CRC, so the select is four ways wide. Byte 0 comes from the word as it goes into res_wdata.

Against the release 1.0 baseline, `flow/unit_usage.py` on the netlist of `make synth` gives the control rows 1,578 and 1,596 LUT4 (+3.7 % and +5.7 %) and 1,028 and 1,027 flip-flops (+8.0 % and +7.9 %), and the growth check passes. Before the CRC the rows held about 1,499 and 1,494 LUT4 and 988 and 987 flip-flops, so the bit-serial CRC takes about 80 to 100 LUT4 and 40 flip-flops in each.

Both byte-select runs are above the release 1.2 figures (200.84 and 176.40 MHz), and both worst paths are the projection's sine ROM output, which the CRC does not touch. The speed-7 figure still misses 180 MHz, as in release 1.2. The flow reports only the worst path, so the delay of the CRC paths is known only to be below it. The bit-select form was not routed at speed 8, and the netlist smoke test did not run on either bit-serial form.
