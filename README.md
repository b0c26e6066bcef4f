# inuvik-ldw

FPGA image of a two-camera lane detector for an LFE5U-85F (CABGA381, speed grades 7 and 8 from one source) in SystemVerilog. A front and a rear camera send 1280x720 at 60 frames. In the lower 360 rows of each frame the design finds lane marking points, projects them to the road plane through a host-loaded homography, votes them into Hough accumulators over offset, heading and curvature, keeps up to four candidates per camera, refines each by IRLS to a quadratic and publishes the lanes as SPI registers within 3 ms of frame end. The front lanes are drawn on a 720p RGB output.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, SPI, registers, I/O timing), pins, clocks and crossings, floorplan, design review, verification, model notes |
| `rtl/` | SystemVerilog: `platform/` (clocks, resets, I/O cells, display timing), `camera/`, `core/`, `host/`, `common/`, `top/`, generated constant tables in `tables/` |
| `model/` | bit-exact C++ model (`include/`, `src/`), its unit tests (`tests/`) and the scene renderer (`scene/`) |
| `tb/` | testbenches: top level (Verilator with the model as scoreboard) and unit tests |
| `formal/` | proofs (SymbiYosys) |
| `constraints/` | LPF, pin, bank and clock plans, clock crossing list with bounds |
| `flow/`, `tools/` | synthesis, place-and-route, report and check scripts, table generator |
| `tests/cases/` | test inputs written for the project (scene descriptions, LPF faults, model cases) |
| `runs/` | records of runs that decided something, with report excerpts |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack and the Trellis database, Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, g++ and Python 3.

    make test

runs every CI check, its steps side by side with a log each printed in order, and ends with a line `N passed, N failed`. `.ci/run` installs the Debian packages it needs and calls it. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator, slang and Icarus on the whole RTL |
| `make synth`, `make pack`, `make check-iologic-selftest` | synthesis of the whole design, pack with the LPF and the check of the I/O cells, and that check on copies of the packed netlist with planted faults |
| `make pnr`, `make pnr7`, `make seeds`, `make seeds7`, `make bit`, `make bit7` | place and route of the committed seed at speed 8 and 7, four seeds at speed 8 and at speed 7, bitstream of the committed seed at each grade; every route checks its clock crossings and hold slack (`paths.txt`) |
| `make check-pins-doc`, `make region-usage`, `make unit-usage` | pin and clock tables of the documents against the LPF and netlists, use of each floorplan region, use of each unit from the netlist with its totals checked against the routed cells of the committed seed |
| `make check-io-budget` | the camera input, display output and SPI budgets of the interface document recomputed from the Trellis timing database at speed 8 and 7 and compared figure by figure |
| `make check-stamps`, `make check-stamps-selftest` | in a copy of the tree, every entry of `rtl/files.f` and every table that a `$readmemh` or `$readmemb` call names is changed in turn, and each change must move the digest of the synthesis stamp and of the fitter's out-of-context stamp, whose commands are taken from `make -n`. The self-test plants a table outside `rtl/`, which must be named as missed |
| `make unit-growth` | every unit of the netlist against the release 1.0 baseline `runs/baseline/unit-usage-release-1.0.csv`, failing when its LUT4, flip-flops, EBR or multipliers grow by more than a tenth or a cell has no unit |
| `make ooc UNIT=<module> FREQ=<MHz>`, `make ooc-all` | one unit or every unit alone out of context (`OOC_SPEED=7` for grade 7) |
| `make accuracy` | the accuracy run over every rendered road sequence, about 90 s on six threads |
| `make accuracy-second`, `make accuracy-third` | the same run over the second and third sets of road sequences, `tests/cases/scenes_second` and `tests/cases/scenes_third` |
| `make accuracy-fourth` | the same run over the fourth set, `tests/cases/scenes_fourth`, which was written before the wet-road change of the model, runs once with each model and is never tuned on |
| `make accuracy-stray-sources` | the trusted stray lanes of one camera sequence (`wet_night_traffic` rear unless `ACCURACY_STRAY_SCENE` and `ACCURACY_STRAY_CAMERA` say otherwise) with the light, disc, puddle or wheel track under each lane's fit points and voters, and the same sequence again with one feature left out, about 8 min |
| `make tb-full`, `make tb-coverage` | full-length 720p runs at the density ceiling, line coverage of the CI scenarios |
| `make release` | every full-size run of both grades from one netlist, in four chains side by side: the twelve full-length runs; unit growth, four seeds and a bitstream at each grade, region and unit usage; CI checks, coverage of 90 %, the four accuracy sets and the netlist smoke test; every unit out of context at both grades against its goal. A step fails when it does not run to its end, and every step gates unless `RELEASE_REPORTS` names it, in which case the summary shows MISS for figures below their goal. Logs and a summary go to `build/release/`. A run takes about three hours on 15 threads, most of it full_display_rejoin_a |
| `make rebuild-all` | removes and rebuilds every flow result from committed files |

`build/` holds every result and is never committed. A flow stage is redone when the digest of its inputs in `build/stamps/` changes, and every file under `rtl/` is an input of synthesis, the tables that the RTL loads by `$readmemh` included.

## Since release 1.2

Main is ahead of release 1.2 in the RTL, the model and the test inputs. No release run has been made of it, so the Release 1.2 tables below do not describe it. These functions are new:

- IO_EDGES (0x0C) picks, per camera, the PCLK edge whose samples the capture uses, every camera input being sampled at both edges in an IDDRX1F, and inverts disp_pclk for a serializer that samples at its falling edge (interface document, I/O edges). The capture takes the setting at a VSYNC rising edge, so a change loses no frame. No existing register or field moved.
- Word 31 of each result block is the CRC-32C of words 0 to 30 (interface document, Result CRC). It is formed one bit per core cycle, which adds 961 core cycles (7.1 us) before publication (specification, Frame-end budget).
- The crossing check bounds the SPI input routes from below (0.5 ns) as well as above (4.0 ns), and the floorplan keeps the SPI synchronisers below their pins.
- A fourth set of road sequences in `tests/cases/scenes_fourth`, written before the camera-foot rule and run once with the release 1.2 model (`runs/accuracy-2026-12-23-fourth-set-release12.md`).
- The camera-foot rule in the specification and the model (STATUS bit 31, FIT bits 31:28, off at reset), which is not in the RTL yet (known issues).

These faults are mended, each with scenarios that failed on `7db8f2a` (design review rows 64 to 68):

- A camera whose clock returns just before a VSYNC rejoins at that start-of-frame with one lost interrupt, since a start-of-frame restarts the monitor's clock timer (interface document, Camera monitor).
- The capture fields are kept per settings set, so the tag alone decides which set a frame takes, also at the first VSYNC after a camera reset or a loss (interface document, Host unit connections).
- Each frame's LATENCY counts from its own frame-end event, also when it waits in the FIFO behind a frame that the core still works on. The core keeps up to eight events (specification, Frame control and results), and the scoreboard judges the LATENCY of every result exactly.
- A camera reset released while HSYNC is high no longer starts the line timer part way into the pulse (specification, Resets).
- Both synthesis stamps take every file under `rtl/`, the tables loaded by `$readmemh` included, and `make check-stamps` fails on the old stamps (`runs/stamp-tables-2026-12-24.md`).

| Target | Figure | Result | Record |
|---|---|---|---|
| Every clock, crossing and hold check on all four seeds at speed 8 and 7 from one netlist | every route passes; core clock 179.5 (committed seed 2), 191.3, 183.7 and 176.1 MHz at speed 8, 163.2 (seed 2), 169.4, 149.5 and 149.2 MHz at speed 7; hold slack 0.295 ns or more | met | `runs/pnr-2026-12-24-rejoin-latency.md`, netlist of `fdae9a5` |
| Speed-7 aim, smallest core clock 148.5 MHz or more | 149.2 MHz (seed 4), on the result writer's word step | met | same |
| No unit grows by more than a tenth over release 1.0 | largest growth 9.7 % (LUT4 of the rear core channel control, 1,657 against 1,661) | met | same |
| Short-frame scenarios, four-state run, mutation, CI checks | `make test` 29 of 29 steps, 55 scenarios with LATENCY judged against each frame's own event and the CRC checked on every block read, 6 planted faults caught | met | clean-clone `.ci/run` of `ef4c468` with an empty HOME, 610 s |
| Netlist smoke test with the CRC | every result word of both cameras equal to the model, every CRC word checked | met | `make gate-smoke` on the netlist of `fdae9a5` |
| Judged kinds on the fourth set, release 1.2 model | trusted within 10 cm 96.68 %, any lane 97.90 %, no trusted stray | met | `runs/accuracy-2026-12-23-fourth-set-release12.md` |
| Wet roads on the fourth set, release 1.2 model | 92.24 % and 9.71 % trusted strays | missed, known issue | same |

## Release 1.2, trusted lanes at both grades

Release 1.2 is the image of commit `075d094` at speed grades 8 and 7 from one netlist. `make release` ran on a clean clone of that commit with an empty build folder and an empty HOME and passed every step (`runs/release-1.2-2026-12-23-fourth-run.md`). Its one report-only step, `ooc-speed7`, reported the core channel's miss alone at speed 7, which the known issues list. Three earlier runs did not pass: those of `bb878a3` and `f828f51` stopped on two unlisted crossings and on one flip-flop outside its floorplan region (`runs/release-1.2-2026-12-23.md`), and that of `9115da5` on time limits of its check chain, which it ran at a lower priority than the full-length runs (`runs/release-1.2-2026-12-23-third-run.md`). Later commits change the RTL (section Since release 1.2), documents and records, and after the run the SPI budget's routing assumption and the SPI pins bound of the crossing list, which the eight release routes meet (design review row 46). Since release 1.1 these functions are new:

- An IRLS pass fails when its nearest weighted point lies more than 16 m beyond ZMIN or abs(c2) exceeds 2^18 (specification, Fitter).
- POINT_THRESHOLDS bit 24 (STRIPE_ALL) asks every marking point for the stripe test (specification, Marking points). No existing register or field moved.
- A commit waits for a result with the current tag while a camera is lost too (interface document, Settings and commit).
- The display draws only trusted lanes, so a new marking appears from its second frame (specification, Drawing).
- The frame checker follows the camera-side settings (capture_as_tagged), and scenarios commit inside the settings window and while a camera is lost.
- A third set of road sequences with wet roads at day, dusk and night is in `tests/cases/scenes_third` (scene document).
- The speed-7 paths of the solver verdict, the projection's negation, the solver's limb negation and the divider's overflow test are broken without an added cycle (`runs/ooc-2026-12-22-speed7-core.md`).

| Target | Figure | Result | Record |
|---|---|---|---|
| Every clock, crossing and hold check at speed 8 on the committed seed and one of three others | all four seeds pass, core clock 179.0 (committed seed 2), 181.5, 171.6 and 177.7 MHz, against 160.5, 175.7, 172.8 and 154.0 in release 1.1 | met | release run |
| The same at speed 7 from the same netlist | all four seeds pass, core clock 159.8 (committed seed 2), 150.3, 171.1 and 169.8 MHz, pixel clocks 80.9 MHz or more | met | release run |
| Speed-7 aim, smallest core clock over four seeds 148.5 MHz or more | 150.3 MHz (seed 1), against 137.5 in release 1.1 | met | release run |
| No unit grows by more than a tenth over release 1.0 | largest growth 3.8 % (flip-flops of the front core channel's control), no new EBR or multiplier | met | release run, baseline `runs/baseline/unit-usage-release-1.0.csv` |
| Rates, clocks, pins and latencies unchanged, any added cycle named | no cycle added; worst LATENCY of the full-length runs 99,017 cycles (0.734 ms after frame end, ramped ceiling) against 103,582 in release 1.1, since the curvature limit ends some passes early; IRLS budget still 49,851 cycles | met | release run |
| RTL equal to the model on peaks, coefficients and display frames | the 41 short-frame scenarios (display_new_lane among them), the twelve full-length runs (density ceiling, bridge, the third set's wet night road and the seven 720p display runs, rejoins among them) and the netlist smoke test | met | release run |
| Trusted lanes farther than 0.5 m from every marking, judged kinds, at most 0.5 % | 0.28 %, 0.06 % and 0.00 % on the first, second and third sets, against 0.87 %, 1.52 % and 0.47 % in release 1.1 | met | release run, `runs/accuracy-2026-12-22-trusted-lanes.md` |
| Judged kinds at 95 % with a trusted lane within 10 cm, and with any lane | trusted 97.59 %, 98.24 % and 96.59 % (release 1.1: 97.75 %, 98.24 % and 96.57 %), any lane 98.79 %, 99.38 % and 97.77 % | met | same |
| Wet roads, aim 95 % within 10 cm and 0.5 % trusted strays | first set 84.82 % and 3.99 %, third set 96.98 % and 2.10 % | missed, known issue | same |
| Every unit alone at its goal at speed 8 | core units 200.8 to 237.4 MHz against 180, camera channel 125.9 MHz and display 123.8 MHz against 100, host 149.8 MHz against 50 | met | release run |
| Every core unit alone at 180 MHz at speed 7 | projection 190.9, vote engine 197.9, peak engine 210.1, fitter 186.8; core channel 176.4 MHz | not met by the core channel, `ooc-speed7` reports through `RELEASE_REPORTS` | release run, `runs/ooc-2026-12-22-speed7-core.md` |
| PLL lock and RESET_N into every domain reset within one clk_host period | largest 8.305 ns (speed 7, seed 3) | met | release run |
| Hold slack above the assumed skew of 0.2 ns | smallest 0.317 ns (speed 8), 0.363 ns (speed 7) | met under the assumed skew | release run |
| Line coverage 90 % | 95.3 % (3,245 of 3,404 lines) | met | release run |
| External interface budgets at speed 7 and 8 | `check-io-budget` recomputes every figure from the Trellis database in the release's `make test`; after the run the SPI routing assumption went from 1.0 to 3.0 ns to 0.5 to 4.0 ns, since the release routes take 0.90 to 3.35 ns, and the smallest SPI margin is now 30.955 ns (MISO setup, speed 7) | met under the assumptions | `doc/interface.rst`, design review row 46 |
| Floorplan regions hold their cells | every constrained cell inside its region on all eight routes, after `flow/region_keep.py` moved one rear fitter flip-flop back from column 62 on seed 2 at speed 8 | met | release run, design review row 45 |
| Bitstreams pack | ecppack on seed 2 at each grade | met | release run |
| `make release` passes every step | every step passes; `ooc-speed7`, named in `RELEASE_REPORTS`, reports the core channel's miss | met | release run |
| CI near twenty minutes | clean-clone `.ci/run` of `eeb0c9c` with an empty HOME, 26 of 26 steps in 815 s beside the release's last full-length run | met | release record |

## Release 1.1, the grade-7 image

Release 1.1 is the image of commit `b2a6f92` at speed grade 7, built from the same netlist as its grade-8 image. `make release` ran once on a clean clone of that commit with an empty build folder and an empty HOME (`runs/release-1.1-2026-12-22.md`). The grade is a flow option only. The closure of both grades is in `runs/pnr-2026-12-22-grade7-closure.md`. Later commits change the out-of-context flow (a time limit and the placer of the camera channel), documents and records, and, after `1a89eed`, the RTL (the commit rule while a camera is lost, STRIPE_ALL, and register stages on the speed-7 core paths), the specification and the model (the fit limits). The figures of the tables below are those of the release runs and do not describe those later commits.

| Target | Figure | Result | Record |
|---|---|---|---|
| Every clock, crossing and hold check at speed 7 on the committed seed and one of three others | all four seeds pass, core clock 141.2 (committed seed 2), 151.7, 137.5 and 142.6 MHz, pixel clock 96.5 MHz or more | met | release run |
| The same at speed 8 from the same netlist | all four seeds pass, core clock 160.5 (committed seed 2), 175.7, 172.8 and 154.0 MHz, against 163.1, 161.6, 163.3 and 148.3 in release 1.0 | met | release run |
| No unit grows by more than a tenth over release 1.0 | largest growth 0.8 % (LUT4 of the rear core channel's control), no new EBR in any unit | met | release run, baseline `runs/baseline/unit-usage-release-1.0.csv` |
| Rates, clocks, pins and latencies unchanged | no cycle count changed, the ramped ceiling run gives 103,582 cycles and 0.768 ms as in release 1.0, same LPF and PLL settings | met | release run |
| RTL equal to the model on peaks and coefficients | 35 short-frame scenarios, the 11 full-length runs (four at the density ceiling or under a bridge, seven 720p display runs, every display frame compared) and the netlist smoke test equal to the model | met | release run |
| Every unit alone at its goal at speed 8 | core units 193.2 to 232.1 MHz against 180, display 128.0 and host 148.3; camera channel 130.8 MHz on its pixel clock with the analytic placer after the static placer did not finish it | met, camera channel outside the release target | release run, closure record |
| Every core unit alone at 180 MHz at speed 7 | projection 188.4, vote engine 205.6; peak engine 164.3, fitter 176.2 and core channel 168.1 MHz; camera channel 111.7 MHz on its pixel clock (analytic placer) | not met for three core units | release run, closure record |
| PLL lock and RESET_N into every domain reset within one clk_host period | largest 8.913 ns (core, speed 7, seed 4) | met | release run |
| Hold slack above the assumed skew of 0.2 ns | smallest 0.263 ns (speed 8, seed 2) | met under the assumed skew | release run |
| Line coverage 90 % | 95.4 % (3,105 of 3,254 lines) | met | release run |
| Accuracy, 95 % within 10 cm | 98.87 % and 99.36 % (model) | met | release run |
| External interface budgets at speed 7 | camera setup 2.732 ns, display setup 3.656 ns, SPI MISO setup 31.955 ns, under marked assumptions | met under the assumptions | `doc/interface.rst` |
| Bitstreams pack | ecppack on seed 2 at each grade | met | release run |

## Release 1.0

Release 1.0 is the grade-8 image of commit `6a4c61b`, kept here as it was released. `make release` ran once on a clean clone of that commit with an empty build folder (`runs/release-1.0-2026-12-21.md`). Every figure below comes from that run unless its row names another record. Later commits change the time limit of the full-length runs, the output folder of the unit smoke tests, documents and records, and no RTL.

| Target | Figure | Result | Record |
|---|---|---|---|
| Fitted offset at 10 m within 10 cm on 95 % of visible-marking frames | 98.87 % of 4,530 marking frames over straight, curved, dashed, worn and shadowed roads, both cameras, and 99.36 % of 5,973 on the second set of roads (model) | met | release run, `runs/stripe-test-2026-12-21.md` for the method |
| RTL equal to the model on peaks and coefficients | every result word of the 35 short-frame scenarios, the four full-length density and shadowed-road runs, the seven 720p display runs and the netlist smoke test equal to the model | met | release run |
| No vote lost at the density ceiling | uniform and ramped 57,600-point frames on both cameras at full 720p, equal to the model, FIFO up to 3,229 entries of 4,096 | met | release run |
| Results within 3 ms of frame end | at most 0.768 ms after frame end at the pins (ramped ceiling), LATENCY up to 103,582 core cycles | met | release run |
| Camera loss flagged within two frames | 2.4 to 2.6 us after a clock stop, 0.81 ms after a missing VSYNC; the clock-stop scenarios pass in the release run | met | `runs/top-testbench-2026-12-21.md` |
| Display locked to the front camera, lanes one frame late, equal to the model | 13 short-frame and 7 full 720p display scenarios: every frame compared equal to the model pixel for pixel, every lock within its limit (at most 25 of 27 frames at 720p), rejoins from -600 to +92 lines, held at +100 and -100 ppm | met | release run (the 720p runs outside `make release`, see its record) |
| Line coverage of the RTL by the CI scenarios, 90 % | 95.5 % (3,022 of 3,165 lines) | met | release run |
| No unknown control output after reset (Icarus four-state run) | both cases pass | met | release run |
| Smoke test on the synthesized netlist | reset, ID, STATUS, settings and two short frames a camera equal to the model on the release netlist | met | release run |
| Every clock met at speed 8 on the committed seed and one of three others | all four seeds pass, core clock 163.1 (committed seed 2), 161.6, 163.3 and 148.3 MHz | met | release run |
| Speed 7 routed and reported | committed seed 2: every clock, crossing and hold check passes, core clock 145.2 MHz; seed 1: 141.5 MHz | met, does not gate this release | release run, `runs/pnr-2026-12-21-four-seeds.md` for seed 1 |
| Every clock crossing within the bound of `constraints/crossings.csv` | every crossing on every seed, smallest margin 0.733 ns (core PLL lock into the core reset, seed 3) | met | release run |
| Hold slack of every clock above the assumed clock skew of 0.2 ns | smallest 0.317 ns (clk_core) on every seed | met under the assumed skew | release run |
| Bitstream packs | ecppack on seed 2 | met | release run |
| Every unit alone at its goal, a third faster than its clock | every unit at speed 8: core units 181.9 to 197.0 MHz against 180, display 128.0 and camera 126.3 MHz against 100 | met | release run |
| Resources | 38,857 LUT4, 45,391 flip-flops, 116 EBR, 101 multipliers; per-unit baseline for the grade-7 move in the release record | within the device, display over its estimate | release run |
| CI near twenty minutes | clean-clone `.ci/run` in 437 s, 20 of 20 steps | met | release run |

## Known issues

- **The display draws only trusted lanes, so a new marking appears from its second frame.** A front lane is drawn when it is valid, matched and refined (specification, Snapshot and Drawing), which display_new_lane checks at the pins. All seven 720p display runs, the two rejoin runs among them, passed with the rule in the release run of `075d094`.
- **Core-clock margins below a third.** Every seed meets every clock at both grades, with a core-clock margin of 27.1 to 34.4 % at speed 8 and 11.3 to 26.7 % at speed 7 (release run of `075d094`). The pixel clocks at speed 7 keep 9.0 to 39.9 %, the smallest the display pixel clock on seed 4 (80.9 MHz against 74.25).
- **Speed-7 out-of-context goal missed by the core channel.** Alone at speed 7 the whole core channel reaches 176.40 MHz against 180 (release 1.2 run, seed 2), while the projection, the vote engine, the peak engine and the fitter each pass alone. Four fixes at the paths that limited it (the solver verdict, the projection's negation, the solver's limb negation and the divider's overflow test) moved its figure between 170 and 185 MHz with the placement of each netlist. Its worst path is now a vote group's count of eight bank flags (5.67 ns, mostly routing), and a later round ended on the frame control's open decode, which drives the enables of about 300 settings flip-flops. `make release` names `ooc-speed7` in `RELEASE_REPORTS`, so that step reports the miss and does not gate (`runs/ooc-2026-12-22-speed7-core.md`). The whole device meets 135 MHz at speed 7 on every seed with at least 11 % to spare.
- **Display overlay above its estimate.** It takes 4,367 LUT4 (with carry halves) against 2,500, mostly the 116-bit adders of the exact lane test, and 6,350 flip-flops. Left without a region, most of it is placed in the left half among the front core channel. Two display regions were tried and left out (`runs/pnr-2026-12-21-four-seeds.md`).
- **Display resets and the snapshot copy run on short frames only.** The 720p display runs contain no display or core reset during a frame and no publication during the copy (verification document, Not covered yet).
- **Hold rests on an assumed clock skew.** nextpnr 0.11 gives the global clock nets no delay. `flow/timing_paths.py` reports the smallest hold slack of each clock (0.317 ns at speed 8, 0.363 ns at speed 7 in the release 1.2 run) and requires 0.2 ns, an assumed skew within one primary clock network that must be confirmed from the device data sheet for both grades. The figure was looked for in the public documentation that the project can search and not found (pin document, Crossing and hold check).
- **The camera channel alone takes the analytic placer.** With its eleven EBR the static placer held the RAM overlap at 36.4 % for 63,000 iterations (release 1.1 run), so `make ooc` places that unit with the analytic placer and every other unit with the static one, under a limit of 3,600 s.
- **IRLS takes 49,851 core cycles** for four candidates of 1,024 points and eight passes, against about 40,000 in the first plan. The frame-end total stays near 1.1 ms of the 3 ms.
- **Homography register precision.** With 18-bit coefficients and a row shift, a pose with a few tenths of a degree of yaw or roll maps the image with errors up to 13 mm in X and 41 mm in Z at 10 m (pitch alone: 3 mm and 8 mm). The accuracy run shows no bias from it.
- **Wet roads below the aim on the first set.** The aim is 95 % of wet marking frames with a trusted lane within 10 cm and at most 0.5 % of wet trusted lanes stray. With the camera-foot rule (FOOT_RADIUS 4) the third set's wet roads reach 96.98 % and 0.19 % (4 of 2,100), and the first set's 84.82 % and 2.95 % (19 of 644) (`runs/wet-rule-2026-12-23.md`). The rule flags every trusted lane of `wet_night_traffic` rear, which lay on the road reflections of the headlights of the car following in the ego lane (`runs/wet-night-traffic-strays-2026-12-23.md`), and loses no marking frame on any set, the three lane changes included. The rule as revised after its design review (HELD only after three refined frames clear of the camera, never with FOOT_RADIUS 0, and dropped at a break between frames or a new radius) gives every lane and figure of the first version on the three sets, so its added cover comes from the model unit tests alone (same record, Revision after the design review). The four lanes left on the third set come from puddles: on `wet_dusk_lamps` rear a puddle edge bends two lanes on a street lamp's reflection 0.47 m and 0.75 m away from the camera's foot, and on `wet_day_traffic` rear a puddle edge inside the fit band bends two lanes of a candidate off its marking (`runs/wet-third-set-other-strays-2026-12-23.md`). All 19 strays and 86 of the 102 missed marking frames of the first set are on `wet_streaks`, whose camera-fixed streaks run parallel to the lanes and which the scene document calls not physical. The rule flags only the seven lanes on a streak that passes within 0.25 m of the rear camera's foot. A streak beside each of the two dashed lines merges its peak, takes its candidate place or pulls its fit, or the line gives no peak.
- **Camera-foot rule not in the RTL.** The model sets STATUS bit 31 (FOOT), holds HELD and the 2-bit CLEAR in the lane state and clears them on an abort marker or FIFO reset between frames, a skipped frame count and a change of FOOT_RADIUS (specification, Fitter and Frame control), and the display model draws no lane with FOOT set. The RTL ignores FIT bits 31:28 and reads bit 31 as 0, so it equals the model only while FOOT_RADIUS is 0, its reset value, which every testbench scenario keeps. The RTL cost was estimated against the lane state load of the fitter at about 275 LUT4 and 115 flip-flops in each fitter and 24 flip-flops in each core channel control, within a tenth over release 1.0, and it was not built (`runs/wet-rule-2026-12-23.md`). The top-level camera reset and clock stop cases and a fitter smoke test of the rule wait for it. Since the frame-end event queue, the rear core channel control takes 1,657 LUT4 of the 1,661 that the growth rule allows, so the rule's estimated 35 LUT4 in that unit no longer fit without a saving elsewhere in it.
- **Fewer published lanes are trusted.** The fit limits leave more matched lanes unrefined, so trusted lanes fall from 96.01 % to 92.57 % of published lanes on the first set and from 96.15 % to 92.75 % on the second, most on straight roads (`runs/accuracy-2026-12-22-release11-three-sets.md`). The judged trusted-within figures stay above 95 % on all three sets.
- **The accuracy settings were chosen on the first set of scenes.** The candidate limit of a sixteenth, the CELL_SHIFT rule, the trust rule and the stripe test were chosen on `tests/cases/scenes`. The second set in `tests/cases/scenes_second` was written after they were fixed and ran once before the stripe test was adopted (98.48 %). The stripe test, fixed before the second set existed, was then measured on it as well (99.36 %), so the second set is not a held-out set for that test.
- **Camera input timing rests on assumed sensor figures.** Every camera input is sampled in an IDDRX1F at both PCLK edges, so that IO_EDGES bit 0 or 1 serves a sensor that launches at either edge. The budget takes its device figures from the Trellis database and marks the rest as assumptions, among them a PCLK duty cycle of 45 to 55 % and IDDRX1F setup and hold against the falling edge equal to those against the rising edge, which the database does not give. A sensor at its own setting leaves 2.084 ns of setup and 2.222 ns of hold at speed 7 (2.164 and 2.272 ns at speed 8), and one at the wrong setting fails hold by 3.839 ns at speed 7 (`make check-io-budget`). (interface document, Camera input timing).
- **SPI timing rests on assumed board and master figures.** The budget assumes 0.5 to 4.0 ns from each SPI input buffer to its synchroniser flop, and the crossing list holds every route to both ends, so a route outside the range fails its check. The release 1.2 routes take 0.90 to 3.35 ns (`runs/spi-routing-lower-bound-2026-12-23.md`). The smallest SPI margin is 30.955 ns (MISO setup at the master, speed 7) under the assumed board and master figures (interface document, SPI transfers; design review rows 46 and 47).
- **Display output timing rests on assumed serializer and board figures.** IO_EDGES bit 2 serves a serializer that samples at either edge of disp_pclk, since disp_pclk rises at mid-period with the bit at 0 and falls there with the bit at 1. With the Trellis database figures and the marked assumptions, a serializer at its own setting sees 3.656 ns of setup and 4.148 ns of hold at speed 7 and 3.781 and 4.335 ns at speed 8, and one at the wrong setting fails hold by 2.386 ns at speed 7 (`make check-io-budget`). disp_pclk stops while the display is in reset (interface document, Display output timing).
- **Settings checks respond to a change of a frame's own set only in the unit test.** `commit_window`, `commit_lost_front` and `commit_lost_rear` commit inside the window at the top level, but every change there is to the other set, as the commit rule requires, so the response of tagged_set_stable and rewritten_frame_lost to a frame's own set is shown only in `tb/unit/settings_checks` (verification document, Not covered yet). Elaborated alone as a top by slang, the checker's tables of 8,192 frames take over 48 GB, so `make lint` parses it with the rest of the RTL but elaborates it only inside the testbenches.
- **fit_solver.sv has 68.4 % line coverage** (release 1.2 run). Most of its unreached lines are the constant functions that build the solver program at elaboration, and the rest are failure branches and the default state.
- **No release run of main.** IO_EDGES, the result CRC, the SPI floorplan region, the per-set capture fields, the rejoin and HSYNC release fixes and the frame-end event queue have been routed on four seeds at both grades and run in the short-frame scenarios and the netlist smoke test, but not in the twelve full-length runs, the coverage run or the out-of-context runs of every unit. The camera-foot rule is not in the RTL, so the fourth set's second run, which is kept for the end of that work, has not been made.
- **Speed-7 aim met with little to spare.** The routes of `fdae9a5` give 149.5 and 149.2 MHz on seeds 3 and 4 at speed 7 against the aim of 148.5 MHz. The worst paths are the result writer's word step, whose enable and reset come from one LUT each (6.70 ns, 5.47 ns of it routing), and a projection sine EBR output. The routes of `3b32039` gave 144.4 MHz on the word step. A registered word step has not been tried (`runs/pnr-2026-12-24-rejoin-latency.md`).
- **Wet roads of the fourth set.** With the release 1.2 model the fourth set's wet roads reach 92.24 % of marking frames with a trusted lane within 10 cm and 9.71 % trusted strays (256 of 2,637), most on the dusk and night roads with oncoming and following traffic and on the wet lane change (`runs/accuracy-2026-12-23-fourth-set-release12.md`). The set has not been run with the camera-foot rule.
- **Result publication waits 961 cycles for the CRC.** The core channel forms the CRC-32C of word 31 one bit per core cycle and writes one word every 32 cycles, so a result is published 998 core cycles (7.4 us) after the fitter finishes instead of 37 (specification, Frame-end budget). A CRC of a whole word per cycle took 467 LUT4 and 65 flip-flops in each core channel and broke the rule that no unit grows by more than a tenth. The bit-serial form leaves the control rows at 1,578 and 1,596 LUT4 (+3.7 % and +5.7 % over release 1.0) and 1,028 and 1,027 flip-flops (+8.0 % and +7.9 %), and `make unit-growth` passes (design review row 56, `runs/ooc-2026-12-23-result-crc.md`). Alone, the core channel reaches 202.14 MHz at speed 8 and 178.64 MHz at speed 7, and neither worst path passes through the CRC.
- **The formal proof covers the bank alone.** Its assumptions are asserted at the bank inputs in every simulation, and the broadcast tree, the heading window, the count totals, the read multiplexer and the multiplier are checked only in simulation.
- **LATENCY reads all ones after a backlog of eight frames.** The core keeps eight frame-end events. An event that finds eight waiting is dropped, and none is kept until the point FIFO has been empty, so those frames publish LATENCY 0xFFFFFFFF (specification, Frame control and results). At 720p60 at most one event waits. No scenario fills the queue.
- **The display monitor's lost marks after a display reset.** The specification gives both cameras as not lost in the first frame after a display reset, while the testbench's display monitor takes the flags at each frame start, so it would expect the lost colour in that frame while a camera is flagged lost. No scenario resets the display while a camera is lost.
- **The capture's least blanking runs in no scenario.** The camera model sends HSYNC 40 clocks wide, VSYNC 5 lines and a back porch of 20 lines, so the limits of the specification (Capture and sync check: one clock of DE low per line, W + 17 clocks from the last active pixel to the next VSYNC) were found by working the pipeline through and by a probe outside the repository, not by a committed test.
