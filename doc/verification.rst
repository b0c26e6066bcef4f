Verification
============

The reference for every check is the bit-exact model, which implements ``doc/specification.rst`` stage by stage. The model's own unit tests and the RTL unit tests were written from the specification by engineers who did not write the code under test, and expected values come from independent references (Python with big integers) rather than from the code. The top-level testbench feeds the FIFO entries that each core channel actually read into the model and compares words 0 to 30 of every result block read over SPI. Word 31, the CRC, is checked against the testbench's own CRC-32C of the words read (Result CRC check below).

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
``unit-tests``                      ``tb/unit``: the point FIFO at the exact edge of the lossless rule and one point past it, with the read clock phase swept, and resets of each side; peak plateaus and the candidate list; vote bank offset and window edges, saturation and counters; the bank input checks against six planted ordering and range faults; the settings crossing checks against ten planted faults; the block RAM modules in their synthesis form on the project's DP16KD model and in their behavioural form, seven shapes with five planted faults; the carry-chain adder-subtractor on the Yosys CCU2C model against plain arithmetic with one planted fault; the reset synchroniser's two assertions against three planted faults; the camera input cells with the capture and the disp_pclk output across IO_EDGES changes at every clock near VSYNC, under a camera reset with PCLK stopped and inside a display reset, against five planted faults (written together with that RTL, so not an independent check)
``formal``                          k-induction on ``vote_bank``: no two updates of a bin in the loop together under the slot schedule, and the bank equals a plain memory; three planted mutants must fail
``tb-test``                         55 top-level scenarios on short frames, both cameras on drifting clocks, listed below
``four-state``                      Icarus run of the whole top from power-up with its inputs at X or at board levels, three cases described below: no control output X or Z from the release of RESET_N on, ID and the interrupt path read over SPI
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
edges_launch_front    front sensor launching at the rising PCLK edge with IO_EDGES bit 0 set from power-up, every frame equal to the model and no sync error; bit 0 cleared for two frames, which must give sync errors, LOST results or points unlike the model; set again, clean from the next VSYNC
edges_launch_rear     the same for the rear camera and bit 1
edges_switch_front    front IO_EDGES bit flipped six times in traffic: in the region, in the vertical back porch, 5.5 PCLK before and 6.5 PCLK after a VSYNC with the sensor taking the matching launch edge at the frame that the specification names, and 1 PCLK either side of a VSYNC with a falling-edge sensor; no sync error, no LOST result, the rear camera and every display frame equal to the model
edges_switch_rear     the same for the rear camera
edges_reset_front     front sensor and camera domain held in reset with the clock stopped, IO_EDGES bit 0 written meanwhile, release written 0.8 us before the clock returns, the sensor launching at the rising edge from its next frame; no sync error, only the cut frame LOST, the rear camera and every display frame equal to the model
edges_reset_rear      the same for the rear camera
edges_display_fixed   IO_EDGES bit 2 set before the display starts, every display frame sampled at the falling edge of disp_pclk and equal to the model, then a display reset in mid-frame at that setting
edges_display_change  bit 2 set and cleared again in mid-frame while the display runs, each change seen as one disp_pclk phase of a whole period, every display frame equal to the model
rejoin_front          front pixel clock stopped for 30 us in the last blanking line and returned 1, 3, 5, 7 and 10 PCLK before the next VSYNC, then stopped for 80 us while VSYNC is high with a camera reset made meanwhile, 160 x 96 frames of 130 lines. The loss must give one lost interrupt and clear at that start-of-frame for good at LED 1 and in STATUS, and the frame must be published equal to the model
rejoin_rear           the same for the rear camera, returned 2, 4, 6 and 10 PCLK before the VSYNC
commit_vsync_reset    front camera reset just after a VSYNC, MAG_MIN raised by 60 to 180 and LUMA_MIN lowered by 20 to 60, and a commit whose CS_N rises 0 to 200 ns before the first VSYNC after the release, in steps of 12.5 ns over 17 rounds. The frame that starts there must read the POINTS that the set named by its tag gives
commit_vsync_loss     the same after a loss. A commit written while the front camera is lost waits for the LOST result of the frame that the stop cut, and the sensor resumes so that the tag changes -100 to 150 ns before its next VSYNC, in steps of 25 ns
latency_dense         front region with 8 % of its pixels bright on black, so that a frame takes the core longer than a frame period, the FIFO overflows and the next frame ends before the core reads the end of the frame before it. Every LATENCY is judged against the frame's own frame-end event
latency_backlog       front frames of 160 x 32 and 62 lines, shorter than the core's processing, with up to five complete frames waiting in the FIFO, and the same LATENCY check
====================  ====================================================================================================

Display checks
~~~~~~~~~~~~~~

The display monitor samples the display pins at the edge of disp_pclk that IO_EDGES bit 2 selects, the rising edge at 0 and the falling edge at 1, and judges each frame when the next one starts. The display scenarios and the edges scenarios with ``display_check = full`` use all of its checks, and the other scenarios check only the active size against the committed settings.

- Pins, in every scenario: disp_pclk stays low while the display domain is in reset, no high or low phase of disp_pclk out of reset is shorter than half a period of 74.25 MHz, less 10 ps, and the outputs are stable for a quarter period on either side of every sampling edge. A phase of more than three quarters of a period is accepted only as the polarity change of a bit 2 write, where the monitor takes the new sampling edge. When the display is running, that phase must come within 2 us of the end of the write burst. A write during a display reset takes effect at the release.

- Timing: H_D active lines of W_D pixels, lines of L_D clocks, HSYNC at columns W_D + 110 to W_D + 149, VSYNC for five lines from the leading edge of HSYNC, F_D + n lines with n from -1 to 30, and the first DE within 16 pixel clocks of every display reset release.
- Lock rule: the n of every frame must be what the model's ``lock_lines`` gives for the clocks from the latest front frame end at the camera pins to line H_D at the display pins, give or take 16, with the front lost flag at the decision. A frame end counts once the core has seen its frame-end event.
- Lock window: after power-up, a display reset, a rejoin, a missed front frame end or a change of the display settings, a frame start no later than ceil(F_D / 30) + 2 frames after the first front frame end must lie more than D - L_D - 16 and at most D + 16 clocks after the front frame end its decision saw, and every later start must stay in that window.
- Pixels: every frame must equal the model's image of its snapshot pixel for pixel. The snapshot is the latest front result published before the frame start with the settings set of its tag, the lost flags at the start and the committed display settings. When a publication, a lost flag change or a reset of the crossing falls within 2 us of the start, each state around it is accepted, but the whole frame must equal one of them. A reset in that time may cut the copy, which leaves the frame without lanes, and a publication in the first 100 ns after a reset of the crossing ends may or may not be taken. A mismatch is reported with the first differing pixels and both colours.
- One frame late: a frame that starts inside the lock window must draw the front frame whose end its decision saw, when that result was published more than 2 us before the start with no reset of the crossing after it.
- New lane (display_new_lane only): the result a frame shows is found as for the pixels, and the lane on the new marking is the valid lane whose c0 lies within 0.5 m of the marking at 10 m. The monitor renders that lane alone as if trusted and counts how many of its stroke pixels the frame at the pins shows in its colour. None may be drawn from the marking's first camera frame and more than half from the second. The log gives every display frame, the front frame it shows and the lane's bits and pixel counts.

The new-lane check was seen to fail with a planted fault. The testbench built with ``make build/tb-planted/sim/Vldw_top TB_BUILD=build/tb-planted TB_DEFINES=+define+PLANT_DISPLAY_VALID_ONLY`` forces the display to draw every valid lane, and display_new_lane then fails on the frame showing the marking's first camera frame, both in the new-lane check and in the pixel comparison.

Result CRC check
~~~~~~~~~~~~~~~~

The scoreboard computes the CRC-32C of words 0 to 30 of every result block read, with a table-driven routine written from the interface document (Result CRC) and not taken from the model or the RTL, and fails when word 31 differs. At start-up every scenario checks the routine against the check value 0xE3069283 of "123456789" and against the residue 0x48674BC7 of a whole good block. The check covers the blocks that the interrupt service reads, the bursts of the coherent scenario and the blocks read after core, host and camera resets, so it runs in every short scenario and in every full-length run, which use the same scoreboard. A block of zeros read while no result is valid is the only exception, and there the check requires the CRC to fail, which the interface document states. The summary of each scenario gives the blocks checked and the blocks of zeros.

The netlist smoke test checks word 31 of every block in ``compare.py`` with its own CRC-32C routine, which it checks against the same check value.

LATENCY check
~~~~~~~~~~~~~

The scoreboard judges LATENCY (word 2) of every result read that is not LOST against that frame's own frame-end event. The taps on the point FIFO and on the host unit count core clock edges. The FIFO tap reports each frame-end pulse with its count, and the scoreboard gives the event to the latest frame whose last region pixel has left the camera pins. A frame that the capture cut or dropped has no event, so the next event still finds its own frame. An event with no such frame fails. The host tap reports the count of the res_publish edge, and LATENCY must equal the core cycles from the event to that edge. On every result of both cameras in plain_straight the word equals this count exactly, so no slack is allowed. A result whose frame has no event fails too, since its LATENCY cannot be judged. The range check of 1 to 405,000 cycles (3 ms) is kept. The summary of each scenario gives the results judged and how many of them belong to frames that ended before the result before them was published, which are the frames that waited for the core.

Frame start scenarios
~~~~~~~~~~~~~~~~~~~~~

The rejoin and commit_vsync scenarios place an event a given number of clocks or nanoseconds before a VSYNC. The camera model can stop its clock at a launch edge counted back from the next VSYNC, for a given time, and can resume after a stop a given number of clocks before its next VSYNC, dropping the rest of the frame as a sensor that restarts its frame would. A stop after the flush line leaves the frame whole, and the scoreboard then requires its result. The scenarios find the VSYNC rising edge at the pin by stepping a copy of the camera's clock source, and an SPI burst is placed so that its CS_N rises at a given time.

In rejoin the interrupt service is kept off the bus from a frame before each stop and released at the stop, so that it has cleared the lost interrupt before the clock returns and a second one would be counted. While the service is held, the scenario reads the other camera's result blocks itself, each read starting only if it ends 20 us before the stop. A hold of a frame followed by the service's read of the front block (about 210 us at 5 MHz) can outlast a frame of the other camera, and its result was then replaced before it was read. The scenario watches the LED at the pin, reads STATUS 2 us after the start-of-frame, counts the lost interrupts of the round and judges the frame that starts there with the scoreboard. The same frame must have the POINTS of its tag's set. This is also the check of commit_vsync, where the two sets differ in MAG_MIN and LUMA_MIN and give different point counts on most frames. commit_vsync_loss measures the delay from the clock's return to the tag change in each round (16.08 to 16.11 us) and places the next round's return with the mean. Its rounds land within about 35 ns of the offset asked for. Both commit_vsync cases set ``assertion_limit`` so that the run goes on after a failed assertion and the checks at the pins report the same frame. Each failed assertion is then counted as a failure at the end.

Camera launch edges
~~~~~~~~~~~~~~~~~~~

The camera model launches its outputs at the falling edge of PCLK by default, which every scenario from before IO_EDGES uses. A sensor set to the rising launch changes its outputs at the rising edge instead. Every output bit that changes takes a pseudo-random level at that edge and its new level 3 ns later, so a flip-flop that samples at the rising edge sees a hold violation, and the falling edge 6.7 ns later finds settled data. A bit that does not change stays steady, as on a real bus. A scenario can switch the launch edge in a given frame, as a sensor takes a new PCLK polarity at its next frame. The leading edge of VSYNC and HSYNC still leaves at the old edge and the second clock of the frame at the new one, so the first clock lasts one and a half periods. That half period falls in the HSYNC interval that starts at the VSYNC where the capture changes edges, which the capture does not check (interface document, I/O edges). A sensor that moved its stream by half a period anywhere else would break a line length that the capture must check. A clock stop is modelled for the falling launch only.

In zero-delay simulation a falling-launch sensor is captured correctly at either edge, because the falling-edge sample sees the value that changes at that edge. The edges scenarios therefore prove which edge the capture uses only with the rising launch. A frame that a scenario expects to be taken at the wrong edge is compared with the model's points of the image sent and counted, not failed.

Checks of IO_EDGES and the CRC on the design before them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new checks and scenarios were run once on the RTL of ``9a85f9d``, which has neither IO_EDGES nor the CRC, with the testbench of this change. Every one of them failed there:

======================  ===================================================================================================
Run                     Failures on the design without the change
======================  ===================================================================================================
CRC check               every result block read in every scenario run (plain_straight, access_core and the eight below), word 31 reads 0
edges_launch_front      IO_EDGES reads 0, sync errors in the frames captured at the rising edge, every front frame LOST
edges_launch_rear       the same on the rear camera
edges_switch_front      IO_EDGES reads 0, a sync error after the first change, a display frame that draws another front frame
edges_switch_rear       IO_EDGES reads 0, a sync error after the first change
edges_reset_front       IO_EDGES reads 0, a sync error at the first VSYNC after the release and in every frame after it, the frames after the cut one LOST
edges_reset_rear        the same on the rear camera
edges_display_fixed     disp_pclk does not change polarity within 2 us of the write, and the outputs change at the falling edge of disp_pclk where the monitor samples
edges_display_change    the same at the first change
four-state, edges       IO_EDGES reads 0
compare.py              a made-up log with one CRC bit flipped fails, the same log unchanged passes
======================  ===================================================================================================

Runs on the new RTL
~~~~~~~~~~~~~~~~~~~

On the RTL of ``fdae9a5`` every scenario of this table passes in the 55 of ``tb-test``, with the CRC word checked on every block read, and the four-state run passes its three cases, the edges case among them. A planted fault in the CRC byte load (mutation M006) is caught.

Frame start and LATENCY checks on the design before their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rejoin, commit_vsync and latency scenarios and the LATENCY check were run on the RTL of ``7db8f2a``, which has none of the three fixes they check. Each of them failed there, and every other scenario passed:

=====================  ===========================================================================================================================================
Run                    Failures on the design before the fixes
=====================  ===========================================================================================================================================
rejoin_front           returns 1, 3, 5 and 7 PCLK before VSYNC and the reset round: LED 1 lit for one host cycle at the start-of-frame and dark again for a frame, STATUS bit 2 still set, IRQ_STATUS bit 2 set a second time, the frame published LOST (FLAGS 0x1, POINTS 0). The return 10 PCLK before VSYNC passed
rejoin_rear            the same at 2 PCLK and in the reset round, while 4, 6 and 10 PCLK passed
commit_vsync_reset     CS_N 50 to 112.5 ns before VSYNC, the frame carries the tag of the old set and the POINTS of the new one (624 where its set gives 520), and capture_as_tagged fails. 0 to 37.5 and 125 to 200 ns passed
commit_vsync_loss      tag changes 83, 56 and 40 ns after the VSYNC, the same
latency_dense          from the fourth frame, LATENCY counted from the next frame's frame-end event, 75,625 cycles (one frame) short
latency_backlog        LATENCY one or two frames short, and 0xFFFFFFFF on the frame after such a frame
commit_lost_front      the same as latency_backlog, on the frames that the LATENCY range check used to skip
commit_lost_rear       the same
=====================  ===========================================================================================================================================

On the RTL of ``fdae9a5``, which has the three fixes, all eight pass, and so does the whole ``tb-test`` set of 55 scenarios (30 minutes at 3 jobs). rejoin_front passed there only once the scenario read the other camera's results during its hold (Frame start scenarios). Before that, one rear result of the reset round was replaced by the next before the interrupt service read it.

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

``tb/four_state`` drives ldw_top in Icarus as a board does. clk_ref runs from time zero, RESET_N is low from 1 ns to 1 us, SPI is idle with MOSI undriven, and every camera pin, PCLK included, is X until that camera's clock starts. The testbench then reads ID and STATUS, commits a 32 x 16 raster (64 clocks by 24 lines) on both cameras, enables every interrupt, reads the camera words after two frames, reads them again two frames later, and clears IRQ_STATUS. It fails when front_reset_n, rear_reset_n, disp_de, disp_hsync, disp_vsync, disp_pclk, spi_miso, irq_n or led is X or Z at any time from the release of RESET_N to the end, when MISO is unknown at a sampling edge, when a pixel is unknown while DE is high at the sampling edge of disp_pclk, when ID is not 0x4C445731, when the second camera read shows a sync error, or when a domain is still in reset at the end. The three cases run side by side:

- late: the front clock starts 0.5 us and the rear clock 5 us after the release, as with sensors that start once their reset pins are released. The rear camera is flagged lost before its first edge.
- early: both camera clocks start while RESET_N is low.
- edges: IO_EDGES is written with all three bits set and read back while both camera clocks are still X, and the clocks start 29 us and 34 us after the release. The edge synchronisers are not reset, so their outputs are X until the clocks run, and the case shows that this reaches no control output (design review row 48). Both cameras are flagged lost before their first edge, and the pixel check samples at the falling edge of the inverted disp_pclk.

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

``tb/gate_smoke`` writes the netlist of ``make synth`` as Verilog and builds it in Verilator with the Yosys ECP5 models of the fabric cells (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4). The cells that the Yosys library leaves as black boxes are modelled in ``tb/gate_smoke/ecp5_models.sv``: EHXPLLL wraps the project's behavioural PLL, and IDDRX1F (the rising-edge sample on Q0 and the following falling-edge sample on Q1, both at the next rising edge, as the RTL model gives them), ODDRX1F, MULT18X18D (with its input, pipeline and output registers) and DP16KD (x9, x18 and the x36 pseudo dual-port mode, each port with or without its output register) are written there, each failing at elaboration on a setting it does not model. Icarus had not finished elaborating the netlist after 30 minutes, so Verilator is used, and the build takes about 14 minutes of the run.

The testbench works only through the pins. It reads ID and STATUS after the PLLs lock (0x4C445731 and 0x00000003), writes a settings block to both cameras and reads the front one back, commits both, and streams the frames of ``tests/cases/gate/smoke.txt`` (64 x 32 active, 96 clocks by 400 lines, two lanes, written by ``tb/gate_smoke/make_case.py``). It reads each result block at its interrupt and compares words 0 to 30 with the model's result for the same frames, except LATENCY, which must lie within 3 ms of core cycles, and the settings tag, which must be 1 after the one commit. ``compare.py`` checks word 31 against its own CRC-32C of words 0 to 30. The case must give points, votes and a refined lane in the second frame, or the comparison fails.

Not covered yet
---------------

- The display resets and a publication during the snapshot copy are run on short frames only. The display settings change in mid-run only for D, in display_copy.
- Simulation has no metastability, so the first burst after a soft reset is tested only where the derivation puts it without one (Lane detector interface, Resets). The late cases, a display or camera release whose first host cycle begins at edge 8 and a burst 200 ns after CONTROL that the host sees at edge 6, are not simulated.
- The netlist smoke test is a zero-delay simulation, so it checks the synthesis and the cell mapping but no timing. It runs two frames on each camera and no reset, loss or commit during a frame, and of the display pins it checks only that lines start. The multiplier and block RAM models are the testbench's own and model only the modes the netlist uses.
- In commit_window every set change inside a window is to the other set, as the commit rule requires, so the response of tagged_set_stable and rewritten_frame_lost to a change of a frame's own set is shown only in ``tb/unit/settings_checks``, which has no FIFO unit reset.
- The scoreboard compares CRC with the model only for lost frames, because the model does not know LATENCY. For every other block, CRC is checked in simulation by the assertion ``crc_in_step`` in ``core_channel``, which compares word 31 as written with a CRC of words 0 to 30 as written, formed a whole word at a time in simulation, and on the netlist by the smoke test against a CRC of the words read. No top-level scenario checks CRC at the pins on a frame that was not lost. Besides the scoreboard's LATENCY check, LATENCY is checked in simulation by ``latency_exact``, which compares it with the core cycles from the frame-end event to res_publish. Each of the two assertions failed in ``ci_plain_straight`` on a copy of the RTL with one planted fault (one bit of word 31 inverted, PUBLISH_LEAD one cycle short).
- The full-length runs use the same LATENCY check but have no frame that waits in the FIFO behind another, so frames that wait are judged on short frames only. The full-length runs have not been run with this check.
- No simulation sees the routed device. The crossing list missed the STRIPE_ALL registers until the release 1.2 run routed them (design review row 44), and the region check of that run found one flip-flop outside its region (row 45), which ``flow/region_keep.py`` now moves back before routing. The SPI budget's routing assumption was likewise checked against routed delays only after that run (row 46), and its lower end only from row 47 on.
- The top-level scenarios set STRIPE_ALL only in commit_modes and full_wet_third. The bit with a zero STRIPE word is compared with the model in ``tb/camera_smoke`` alone.
- The camera input timing rests on assumed sensor, board and clock network figures (Lane detector interface, Camera input timing), and no tool checks it.
- The rounds of edges_switch next to a VSYNC (near_before and near_after) keep a falling-edge sensor, which the capture takes correctly at either edge in zero-delay simulation. They show that such a change is neither a sync error nor a lost frame, but not at which of the two VSYNCs it took effect, which the specification leaves open for a flop change less than three PCLK before a VSYNC.
- A clock stop is modelled only for a falling-edge launch, so edges_reset stops the clock before its sensor changes to the rising launch.
- The netlist smoke test runs with IO_EDGES at 0 only, so the IDDRX1F model delivers only the rising-edge samples that the capture uses there.
