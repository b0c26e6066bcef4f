# MULT18X18D register settings that nextpnr times, 2026-12-21

Behind the FIFO read request, the worst core paths at speed 7 were multipliers between fabric registers of their own, about 6.5 ns each, because Yosys maps every product to a MULT18X18D with all its registers set to NONE. Before using the block's own registers we measured which settings nextpnr-ecp5 0.11.1 actually times, on one 18 x 18 signed multiplier between two fabric registers.

The test module drives A and B from fabric registers and takes all 36 product bits into fabric registers. Eleven variants set REG_INPUTA_CLK, REG_INPUTB_CLK, REG_PIPELINE_CLK and REG_OUTPUT_CLK to CLK0 or NONE, and two of them also drive CE0 and RST0 from fabric registers. Each was synthesized with `synth_ecp5` and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8` and `--speed 7`, seed 1, `--out-of-context --freq 300`. The generator and the script stay under `build/core7/dsp`, outside the repository.

## Results

Worst path of each variant, from the nextpnr critical path report:

| Registers set to CLK0 | Speed 8 worst path | Speed 7 worst path | How nextpnr times the block |
|---|---|---|---|
| none | 5.49 ns, 3.07 ns in the block | 6.28 ns, 3.50 ns in the block | combinational A, B to P |
| A only | 5.49 ns | 6.28 ns | as none |
| pipeline only | 5.49 ns | 6.28 ns | as none |
| A and B | 4.03 ns, clock to P 3.05 ns | 4.48 ns, clock to P 3.45 ns | registered inputs, P through the array |
| A, B and pipeline | 4.03 ns | 4.48 ns | as A and B |
| output only | 4.08 ns, setup 2.63 ns | 4.68 ns, setup 3.06 ns | array in front of the output register |
| A and output | 4.08 ns | 4.68 ns | as output only |
| A, B and output | 1.64 ns, clock to P 0.58 ns | 1.77 ns, clock to P 0.66 ns | both sides are register ports |
| A, B, pipeline and output | 1.64 ns | 1.77 ns | as A, B and output |
| A, B and output, CE0 from a register | 1.52 ns | 1.73 ns | CE0 is a register input |
| A, B and output, CE0 and RST0 from registers | 1.53 ns | 1.89 ns | CE0 and RST0 are register inputs |

So nextpnr times the block as registered only when both input registers and the output register are set, and it then sees only the nets to and from the block. It never looks at the pipeline register, and a single input register counts for nothing. The gain over the present fabric registers is the whole array delay, 3.07 ns at speed 8 and 3.50 ns at speed 7, on both nets of every multiplier.

The array between the input and the output register is not timed at all. The Trellis timing database gives the clock to P delay of the block with registered inputs as at most 3.05 ns at speed 8 and 3.46 ns at speed 7, so that path stays well inside 7.41 ns and 5.56 ns without the pipeline register, and we leave the pipeline register off so that no latency changes. With `--textcfg` on a placed copy of the last variant, nextpnr wrote `REG_INPUTA_CLK CLK0`, `REG_INPUTB_CLK CLK0` and `REG_OUTPUT_CLK CLK0` into the MULT18 tile. The configuration database has enable and reset selections for the input and pipeline registers but no enable setting for the output register, so the design uses none of the enables and resets.

## What follows

The multipliers of the projection, the vote banks and the fitter are now instances of `ecp5_multiplier` (`rtl/platform/ecp5_multiplier.sv`), a MULT18X18D with both input registers and the output register and a two-cycle behavioural model outside synthesis. Each replaces an operand register and a product register of the fabric, so every latency stays as it was. The operand registers of the fitter that loaded only with a valid point now load in every cycle, which changes no product of a valid point. The vote banks drop their Z'_u load enable, because Z'_u only changes when a point reaches the banks. `tb/core_smoke` and `tb/fit` synthesize the projection, a vote bank and the fitter and fail unless every MULT18X18D has the three registers set, CLK0 on the clock and its enables and resets tied off (`flow/check_multipliers.py`).

## Not checked

- The untimed array path is taken from the timing database, not from a timer.
- The test ran with one multiplier placed next to its registers. On the full device the nets to and from each block are still routed over a distance, which is what the whole-device records measure.
