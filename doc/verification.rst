Verification
============

The reference for every check is the bit-exact model, which implements ``doc/specification.rst`` stage by stage. The model's own unit tests and the RTL unit tests were written from the specification by engineers who did not write the code under test, and expected values come from independent references (Python with big integers) rather than from the code. The top-level testbench feeds the FIFO entries that each core channel actually read into the model and compares every word of every result block read over SPI.

CI checks
---------

``make test`` runs these side by side, prints the log of each in this order and ends with ``N passed, N failed``. A step that cannot run (a missing tool, file or report section, a time-out, an undecided proof) fails.

==================================  ==========================================================================================================
Target                              What it checks
==================================  ==========================================================================================================
``lint``                            Verilator ``-Wall``, slang ``-Werror`` and Icarus 13 on the whole RTL
``model-tests``                     123 model unit tests: CORDIC, Sobel, marking rule, FIFO entries, projection edges, vote sets, peak rule with plateaus and list merging, IRLS against a big-integer reference, core entry streams, the display's lane test at the exact stroke and Z window edges and at the register extremes against a multi-word reference, the lock rule and the lock from every phase
``model-smoke``                     the model on synthetic stripes through its library and its command line
``accuracy-smoke``                  16 frames of one rendered sequence through the model, bar 90 % within 10 cm
``unit-smoke``                      the unit authors' own smoke tests: camera channel (47 short frames, 7,407 entries, the CORDIC on all 4.2 M inputs, and eight frames with the stripe test on, from shaded paint and stripes at both image sides to a saturated reach, where it keeps 947 points and drops 1,960), host unit (SPI with the SCK phase swept, commits, coherent reads, the display settings registers with their timing against disp_tag, the marker lost bit cleared on read, the host edges at which a soft reset bit is set and cleared at 16 phases of CS_N), peak engine (24 cases), projection (3,258 outputs), fitter against an exact big-integer reference; the projection and fitter tests also synthesize the projection, a vote bank and the fitter and fail if a multiplier does not use its own input and output registers
``unit-tests``                      ``tb/unit``: the point FIFO at the exact edge of the lossless rule and one point past it, with the read clock phase swept, and resets of each side; peak plateaus and the candidate list; vote bank offset and window edges, saturation and counters; the bank input checks against six planted ordering and range faults; the settings crossing checks against ten planted faults; the block RAM modules in their synthesis form on the project's DP16KD model and in their behavioural form, seven shapes with five planted faults; the carry-chain adder-subtractor on the Yosys CCU2C model against plain arithmetic with one planted fault; the reset synchroniser's two assertions against three planted faults
``formal``                          k-induction on ``vote_bank``: no two updates of a bin in the loop together under the slot schedule, and the bank equals a plain memory; three planted mutants must fail
``tb-test``                         41 top-level scenarios on short frames, both cameras on drifting clocks, listed below
``four-state``                      Icarus run of the whole top from power-up with its inputs at X or at board levels, two cases described below: no control output X or Z from the release of RESET_N on, ID and the interrupt path read over SPI
``check-lpf``                       every LPF location, I/O type and frequency against the pin, bank and clock plans and the Trellis database
``check-lpf-selftest``              the LPF check fails on each of nine bad LPFs
``check-ebr-registers-selftest``    the output register check fails on a hand-written netlist with one unregistered block
``check-io-budget``                 every figure of the interface budgets recomputed from the Trellis database at both grades, and its self-test on five bad inputs
``region-keep-selftest``            a small design under the rear core's name with one flip-flop planted a column outside its region fails the region check without ``flow/region_keep.py`` and passes with it, and a planted flip-flop on DI stops the script
``unit-growth-selftest``            the growth check fails on a unit over a tenth, an unattributed cell, a missing unit and a cell count that disagrees with nextpnr
``release-summary-selftest``        the release summary on eight sets of step results, stopped, missing and report-only steps among them
``synth``                           the whole design through Yosys, with a log check that fails on an aborted tool, an undriven net or a memory mapped to registers, the check that the 16 reset copies stay apart and the check that each of the 104 block RAMs read in the core clock uses its output register
``pack``                            nextpnr packs the netlist with the LPF, and every camera and display register lands in an I/O cell
``mutation``                        the planted faults of ``tests/mutation/faults.csv`` (one in the LPF) must each be caught by their check
==================================  ==========================================================================================================

Top-level scenarios
~~~~~~~~~~~~~~~~~~~

====================  ====================================================================================================
Scenario              Case
====================  ====================================================================================================
plain_straight        straight road, both cameras, results equal to the model word for word
plain_curved          curved road, SPI at 2.5 MHz
commits               commits at random times, two inside one frame (COMMIT_BUSY holds the second), one during the fit
coherent              publications inside a slow result burst, each burst reads one frame
reset_front           front camera reset alone in mid-region traffic, after an odd and an even publication count
reset_rear            the same for the rear camera
reset_core            core reset alone during voting and between frame end and publication
reset_display         display reset alone
reset_host            full reset through RESET_N
clock_stop_front      front pixel clock stopped mid-region, loss flagged, LOST result, rejoin, commit while lost
clock_stop_rear       rear pixel clock stopped for longer than the frame time-out
sync_break            broken syncs mid-region, abort and rejoin at the next VSYNC
overflow              a frame that overfills the FIFO, DROPPED counted, later frames equal to the model
access_host           CS_N falls in the first host cycle after RESET_N is released, at power-on (read of ID to DISPLAY_DELAY) and in traffic (write of the display shadows), reset values read back
access_front          front camera and sensor held in reset with the pixel clock stopped, first burst in the first host cycle after the domain leaves reset, frame count 0 and then 1
access_rear           the same for the rear camera
access_core           core reset in traffic, first burst of both result blocks in the first host cycle after the release, then a burst 200 ns after CONTROL that begins before the release, all zero and no result valid each time
access_display        display reset in traffic, first burst in the first host cycle after the release and a display commit at the earliest time the SPI timing allows, then a burst that begins before the release
access_front_run      front camera reset in traffic with the pixel clock running, first burst in the first host cycle after the release and a second one that begins before it, frame count 0, the cut frame LOST
access_rear_run       the same for the rear camera
marker_front          the front capture sees a full FIFO across a VSYNC, the start-of-frame marker is lost, bit 18 reads 1 once, the frame has no result
marker_rear           the rear capture sees a full FIFO over the flush line, the end-of-frame marker is lost, bit 18 reads 1 once, the frame is LOST
display_straight      straight road, every display frame equal to the model's image of its snapshot, lock after power-up, lanes one frame late
display_curved        the same on a curved road
display_lane_change   the front camera crosses a marking during the run, so the lanes change places
display_dashed        dashed markings that move along the road from frame to frame
display_first_lock    first lock after power-up with the reference clock and the front camera at arbitrary phases
display_rejoin_a      front camera lost and rejoined so that the first decision sees e of -1.2 lines (the largest correction), -0.5 and 0.5 lines
display_rejoin_b      the same at 2.5, 40 and -85 lines (400 of 750 lines at 720p)
display_rejoin_c      the same at -38 and -120 lines
display_drift_fast    front pixel clock 100 ppm fast, lock held through two one-line shortenings
display_drift_slow    front pixel clock 100 ppm slow, lock held through two one-line lengthenings
display_reset         display reset alone in mid-frame, then released next to a front publication at six offsets from -60 to 150 ns
display_core_reset    core reset alone in mid-frame, then asserted 0 and 40 ns after a frame start, while the snapshot is taken, and released 150 ns before the next frame start
display_copy          publications moved in steps from 100 ns before to 150 ns after the frame start, each frame equal to one whole result
display_new_lane      front markings at -3.6, 0 and 3.6 m, the one at 3.6 m painted from frame 6 on, so its lane is valid but neither matched nor refined in the result of frame 6; the display frame showing that result must leave the lane undrawn and the one showing frame 7 must draw it
commit_window         two commits per camera about 10 us after a VSYNC of frames of 160 lines, while the frame waits for the core, each seen by the frame checker as a set change inside the window
commit_lost_front     front frames of 62 lines, shorter than the core's processing, so complete frames wait in the FIFO when the clock stops, a commit while lost held until a result with the current tag, every frame published with its own set
commit_lost_rear      the same for the rear camera
fit_limits            paint only beyond 20 m in frames 3 and 4 and markings bent about 5 m (c2 of -0.06 per metre) in frame 7, both cameras, ZMIN at 2 m and a peak threshold of 10, so the model fails IRLS passes on the reach limit and on the curvature limit, each in a result read equal to the model with refined lanes in results before and after
commit_modes          reflections 0.5 to 1 m wide between the markings, STRIPE word for 0.225 m, four commits a camera after the last active row that toggle STRIPE_ALL and move ZMIN (6, 2, 8 and 5 m), a result read for every committed mode, STRIPE_ALL changing the points of the frames read
====================  ====================================================================================================

Display checks
~~~~~~~~~~~~~~

The display monitor samples the display pins at every rising edge of disp_pclk and judges each frame when the next one starts. The display scenarios use all of its checks, and the other scenarios check only the active size against the committed settings.

- Timing: H_D active lines of W_D pixels, lines of L_D clocks, HSYNC at columns W_D + 110 to W_D + 149, VSYNC for five lines from the leading edge of HSYNC, F_D + n lines with n from -1 to 30, and the first DE within 16 pixel clocks of every display reset release.
- Lock rule: the n of every frame must be what the model's ``lock_lines`` gives for the clocks from the latest front frame end at the camera pins to line H_D at the display pins, give or take 16, with the front lost flag at the decision. A frame end counts once the core has seen its frame-end event.
- Lock window: after power-up, a display reset, a rejoin, a missed front frame end or a change of the display settings, a frame start no later than ceil(F_D / 30) + 2 frames after the first front frame end must lie more than D - L_D - 16 and at most D + 16 clocks after the front frame end its decision saw, and every later start must stay in that window.
- Pixels: every frame must equal the model's image of its snapshot pixel for pixel. The snapshot is the latest front result published before the frame start with the settings set of its tag, the lost flags at the start and the committed display settings. When a publication, a lost flag change or a reset of the crossing falls within 2 us of the start, each state around it is accepted, but the whole frame must equal one of them. A reset in that time may cut the copy, which leaves the frame without lanes, and a publication in the first 100 ns after a reset of the crossing ends may or may not be taken. A mismatch is reported with the first differing pixels and both colours.
- One frame late: a frame that starts inside the lock window must draw the front frame whose end its decision saw, when that result was published more than 2 us before the start with no reset of the crossing after it.
- New lane (display_new_lane only): the result a frame shows is found as for the pixels, and the lane on the new marking is the valid lane whose c0 lies within 0.5 m of the marking at 10 m. The monitor renders that lane alone as if trusted and counts how many of its stroke pixels the frame at the pins shows in its colour. None may be drawn from the marking's first camera frame and more than half from the second. The log gives every display frame, the front frame it shows and the lane's bits and pixel counts.

The new-lane check was seen to fail with a planted fault. The testbench built with ``make build/tb-planted/sim/Vldw_top TB_BUILD=build/tb-planted TB_DEFINES=+define+PLANT_DISPLAY_VALID_ONLY`` forces the display to draw every valid lane, and display_new_lane then fails on the frame showing the marking's first camera frame, both in the new-lane check and in the pixel comparison.

Settings crossing checks
~~~~~~~~~~~~~~~~~~~~~~~~

The settings sets reach the core clock and the display settings reach the pixel clock without a synchroniser on the values, so the receiving side of each has a checker with immediate assertions. ``core_settings_checker`` sits at the end of each core channel and ``display_settings_checker`` at the end of ``display_raster``. Like the bank checkers they are left out when ``SYNTHESIS`` is defined. A frame's set is named at its VSYNC in the camera clock, often well before the core reads it, so ``frame_settings_checker`` follows each frame from the capture through the point FIFO to the core channel. It needs signals of all three units, so ``tb/top/taps.sv`` binds one to ``ldw_top`` for each camera. All of them run in every top-level scenario and in ``tb/unit/settings_checks``, which plants one fault for each check.

=======================  ===========================================================================================
Assertion                Rule
=======================  ===========================================================================================
tagged_set_stable        the set that a VSYNC names for its frame does not change from that VSYNC to the core edge before the read of the frame's start-of-frame entry, unless the camera is flagged lost
start_as_tagged          every start-of-frame entry that the core reads carries the frame count and tag that the capture gave that frame at its VSYNC
settings_stable          the set named by a start-of-frame entry does not change from the core edge before the FIFO read of that entry to the copy at the frame's open
copy_watched             every copy of a set follows the read of a start-of-frame entry that names that set
set_at_publication       a result that is not LOST finds its set as the frame copied it, because the display takes the geometry of that set at the publication
rewritten_frame_lost     a frame whose set was rewritten before its read while the camera was flagged lost is published LOST
capture_as_tagged        the geometry, MAG_MIN, LUMA_MIN, STRIPE_ALL and STRIPE word that the capture takes at a frame's VSYNC equal those committed with the frame's tag, recorded at the host edge after each tag toggle
display_commit_stable    after a display commit has changed the values, they do not change again before the first pixel clock edge that samples its disp_tag toggle
display_settings_stable  the display settings do not change from the pixel clock edge before the first one that samples a disp_tag toggle to the edge at which the raster takes them, the third that samples the new tag
display_release_stable   the display settings do not change from two pixel clock edges before the last edge of a display reset to the third edge after it
=======================  ===========================================================================================

Together the core checks cover a set from the VSYNC of its frame to the publication. ``frame_settings_checker`` samples both sets at each VSYNC and, once the capture has set the frame's tag one pixel clock later, keeps the named one with the frame in FIFO order. It compares that copy with the set at the first core edge after the tag is known and at every core edge at which a set has changed. Its window ends at the edge before the read, where settings_stable begins. A start-of-frame that the FIFO refuses or that a capture reset drops opens no window, and a FIFO unit reset closes the windows of every frame it holds.

The core reads a set only at the copy, so the window of settings_stable is two edges for a frame that opens from SEEK. A start-of-frame that ends an open frame waits until that frame's LOST result is published, and its window lasts as long. The checks still accept a set that changes after its frame has copied it, or while the frame waits, when the camera is flagged lost and the frame is then published LOST. No commit makes such a change since a commit waits for a result with the current tag while the camera is lost as well (interface document, Settings and commit). The scenarios commit_lost_front and commit_lost_rear show why: with frames of 62 lines, shorter than the core's processing of one, complete frames pile up in the FIFO, and a commit carried out at once while the camera was lost rewrote the set of the frame in the fitter and of two frames that waited, all three published as results. The checks set_at_publication and rewritten_frame_lost fired on that design.

The display window starts at the commit. The host changes the values one host cycle before disp_tag toggles, and display_commit_stable checks that they do not change again before display_settings_stable takes over. In reset the raster takes the values at every edge, and the frames after the release use those taken at its last two edges. When disp_tag is 1 the tag synchroniser, which resets to 0, also makes the raster take them at the third edge after the release. display_release_stable covers these edges, so a disp_tag toggle in reset needs no window of its own. A display commit in the burst that releases the display changes the values at host edge 3 after CS_N rises, while the window begins after host edge 5 (Lane detector interface, Resets), so legal traffic keeps it clear by more than two host cycles.

Four-state run
~~~~~~~~~~~~~~

``tb/four_state`` drives ldw_top in Icarus as a board does. clk_ref runs from time zero, RESET_N is low from 1 ns to 1 us, SPI is idle with MOSI undriven, and every camera pin, PCLK included, is X until that camera's clock starts. The testbench then reads ID and STATUS, commits a 32 x 16 raster (64 clocks by 24 lines) on both cameras, enables every interrupt, reads the camera words after two frames, and clears IRQ_STATUS. It fails when front_reset_n, rear_reset_n, disp_de, disp_hsync, disp_vsync, disp_pclk, spi_miso, irq_n or led is X or Z at any time from the release of RESET_N to the end, when MISO is unknown at a sampling edge, when a pixel is unknown while DE is high, when ID is not 0x4C445731, or when a domain is still in reset at the end. Both cases run side by side in 80 to 130 s on the build machine:

- late: the front clock starts 0.5 us and the rear clock 5 us after the release, as with sensors that start once their reset pins are released. The rear camera is flagged lost before its first edge.
- early: both camera clocks start while RESET_N is low.

RESET_N is X for its first nanosecond, because a level that is already low at time zero gives the asynchronous set of the reset synchronisers no edge in simulation, and a camera domain whose clock starts after the release would then never be reset. The device is not affected, because the set input is a level.

Runs outside CI
---------------

======================  ======================================================================================================
Target                  What it does
======================  ======================================================================================================
``accuracy``            every rendered road sequence, both cameras, through the model, against the 10 cm bar
``tb-full``             full 720p frames on both cameras at the density ceiling, uniform and ramped, and above it, a road under a bridge where the stripe test keeps the shaded paint, a wet night road of the third set with STRIPE_ALL set, and the display checks at 720p on three rendered roads, rejoins at eight phases (one 400 lines past the target) and the front clock 100 ppm fast and slow
``tb-coverage``         the CI scenarios with Verilator line coverage, per file
``gate-smoke``          the synthesized netlist through the smoke test below, about 16 minutes
``ooc``                 one unit out of context at its target frequency
``pnr``, ``pnr7``       the whole design placed and routed at speed 8 and 7
``seeds``, ``seeds7``   four placement seeds side by side at speed 8 and at speed 7
``unit-growth``         every unit of the netlist against the release 1.0 baseline
``release``             all full-size runs of both grades and both bitstreams from a clean checkout
======================  ======================================================================================================

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tb/gate_smoke`` writes the netlist of ``make synth`` as Verilog and builds it in Verilator with the Yosys ECP5 models of the fabric cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4). The cells that the Yosys library leaves as black boxes are modelled in ``tb/gate_smoke/ecp5_models.sv``: EHXPLLL wraps the project's behavioural PLL, and ODDRX1F, MULT18X18D (with its input, pipeline and output registers) and DP16KD (x9, x18 and the x36 pseudo dual-port mode, each port with or without its output register) are written there, each failing at elaboration on a setting it does not model. Icarus had not finished elaborating the netlist after 30 minutes, so Verilator is used, and the build takes about 14 minutes of the run.

The testbench works only through the pins. It reads ID and STATUS after the PLLs lock (0x4C445731 and 0x00000003), writes a settings block to both cameras and reads the front one back, commits both, and streams the frames of ``tests/cases/gate/smoke.txt`` (64 x 32 active, 96 clocks by 400 lines, two lanes, written by ``tb/gate_smoke/make_case.py``). It reads each result block at its interrupt and compares every word with the model's result for the same frames, except LATENCY, which must lie within 3 ms of core cycles, and the settings tag, which must be 1 after the one commit. The case must give points, votes and a refined lane in the second frame, or the comparison fails.

Not covered yet
---------------

- The display resets and a publication during the snapshot copy are run on short frames only. The display settings change in mid-run only for D, in display_copy.
- Simulation has no metastability, so the first burst after a soft reset is tested only where the derivation puts it without one (Lane detector interface, Resets). The late cases, a display or camera release whose first host cycle begins at edge 8 and a burst 200 ns after CONTROL that the host sees at edge 6, are not simulated.
- The netlist smoke test is a zero-delay simulation, so it checks the synthesis and the cell mapping but no timing. It runs two frames on each camera and no reset, loss or commit during a frame, and of the display pins it checks only that lines start. The multiplier and block RAM models are the testbench's own and model only the modes the netlist uses.
- In commit_window every set change inside a window is to the other set, as the commit rule requires, so the response of tagged_set_stable and rewritten_frame_lost to a change of a frame's own set is shown only in ``tb/unit/settings_checks``, which has no FIFO unit reset.
- The core keeps one frame-end event, so a frame that waits in the FIFO behind another (frames shorter than the core's processing, in commit_lost_front and commit_lost_rear only) gets a later frame's LATENCY or all ones. The scoreboard skips the LATENCY range check on those results and prints how many it skipped.
- No simulation sees the routed device. The crossing list missed the STRIPE_ALL registers until the release 1.2 run routed them (design review row 44), and the region check of that run found one flip-flop outside its region (row 45), which ``flow/region_keep.py`` now moves back before routing. The SPI budget's routing assumption was likewise checked against routed delays only after that run (row 46), and its lower end only from row 47 on.
- The top-level scenarios set STRIPE_ALL only in commit_modes and full_wet_third. The bit with a zero STRIPE word is compared with the model in ``tb/camera_smoke`` alone.
- The camera input timing rests on assumed sensor, board and clock network figures (Lane detector interface, Camera input timing), and no tool checks it.
