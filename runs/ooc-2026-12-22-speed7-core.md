# Core units alone at speed 7, 2026-12-22

After the fit limits reached the fitter (`2cc967d`), the core channel alone missed its goal of 180 MHz at speed 7. We ran `make ooc UNIT=<unit> FREQ=180 OOC_SPEED=7` (seed 2, static placer, the flow of `make release`) on each change below and took the next cause from the worst path of the run before. No change adds a cycle, and each has an assertion of its equality with the old form in every simulation, shown to fire on a planted fault.

## Causes and fixes

- **Solver verdict.** The fitter left SOLVING on the solver's `done` through the curvature flag, the last-pass test and the candidate's store bit, three LUT levels behind a 1.9 ns route from the solver's side of the unit. The solver now gives `finishing` and `finish_ok` from its FINISH state, where c2 and its failure flag are final, and the fitter registers its accept and reject from them and its own c2 compare (`verdict_in_step`).
- **Projection negation.** x and z took the divider's last quotient bit, a copy of the remainder sign 1.7 ns away, into the start of a 16-bit negation chain. With q = 2e + q0 the negation is now ~(2e) for q0 = 1 and 2(-e) for q0 = 0, so the last bit selects after the chain (`negation_in_step`, and an exhaustive comparison of all 65,536 inputs run once with Icarus outside the repository).
- **Solver limb negation.** A negated limb went from the limb RAM's output register over a 1.7 ns route into a LUT and a 17-bit increment chain. The limb is now inverted as it leaves the RAM and takes its carry a cycle later beside the window multiplexers, which had slack (`limb_in_step`).
- **Divider overflow test.** The fitter's divider ORed the 94 window bits from 76 up into `high_set` in five LUT levels. The window is steady for at least a cycle before the divider starts, so the solver registers that OR in six parts and the divider takes one flag (`window_steady`, `window_high_in_step`).

A fifth change counted each vote group's eight bank flags in two halves of four as they arrive. It failed `halves_in_step` in `vote_checks` and `settings_checks`, because the halves were not reset with the arrived flags, and it did not raise the core channel (170.4 MHz, below), so it was dropped and not repaired.

## Runs

Core clock in MHz at speed 7, seed 2, against 180:

| Round | RTL | core_channel | fitter | projection | vote_engine | Worst path of the core channel |
|---|---|---|---|---|---|---|
| 0 | `5c06698` | 172.00 | 189.83 | | | `fitter.solver.done` to `fitter.storing` (5.81 ns, 4.52 ns of routing) |
| 1 | verdict (`6997499`) | 173.04 | 194.55 | 188.36 | 197.86 | `projection.x_divider.last_sign` to `x_value` (5.78 ns) |
| 2 | and projection negation | 169.98 | | 190.88 | | solver limb RAM to `magnitude_held` (5.88 ns) |
| 3 | and limb negation (`482ecef`) | 184.91 | 175.16 | | | `fitter.datapath.s0_sum` to `solver.b_value_1` (5.41 ns) |
| 4 | and divider flag (`aa76509`) | 176.40 | 186.81 | | | `vote_engine.g_group[0].arrived_vote` to `votes` (5.67 ns, a count of eight flags in four LUT levels) |
| 5 | and group counts in halves (dropped) | 170.39 | | | 197.78 | `write_lost` to the settings copy's enable through `open_frame` (5.87 ns, 3.66 ns route) |

On round 0 the peak engine reached 210.13 MHz at speed 7 and 237.36 at speed 8, the fitter 216.73 at speed 8 and the core channel 198.26 at speed 8. The fitter's worst path in round 3 was `solver.window` to `divider.high_set` (5.71 ns), which round 4 removed.

## What is left

Each round removed the path that limited the one before, and the core channel's figure still moves between 170 and 185 MHz with the placement of each netlist. Only a few endpoints lie below the goal in each run (the slack histograms of rounds 0 and 5 hold them in one or two bins of fewer than 70 endpoints each). Every path that led was a control decode or a count with 3.7 to 4.5 ns of routing across the unit, and round 5 ended on the frame control's open decode, which drives the enable of about 300 settings flip-flops. Registering that decode moves the settings copy by a cycle behind the first point of a frame, which we have not done. The release run of round 4's RTL gives the figures of record.
