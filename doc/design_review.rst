Design review
=============

The plan was worked through case by case for rates, buffer depths, clock crossings, resources and pins, and its budgets were recomputed. Each row gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it. A cover marked *open* names a test that is planned but has not run on the current design, and the README's known issues list it as well.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset alone at row 600 leaves the FIFO write pointer at 300 and the read pointer at 0, so 300 points are voted twice. A camera reset alone shows 724 entries in a 512-entry RAM, and the write port takes points while the core is in reset.
     - high
     - The point FIFO is one reset unit. A reset on either side clears both halves, the write side drops and counts until both are out of reset, and the core discards up to the next start-of-frame.
     - ``tb-test`` scenarios reset_front, reset_rear, reset_core, reset_display and reset_host, each in mid-region traffic with pixels in the first cycle after release; access_host, access_front, access_rear, access_core and access_display with the first SPI burst in the first host cycle after the release, or for the core and display at the earliest time the SPI timing allows; ``tb/unit/point_fifo`` resets of each side
   * - 2
     - EBR contents survive a core reset, so about 38,000 points' votes stay in the banks and the next frame's peaks differ.
     - high
     - The core sweeps all banks in 1,024 cycles after every reset and after a lost frame, before it reads the FIFO.
     - ``tb-test`` reset_core, in mid-region voting and between frame end and publication
   * - 3
     - Camera loss reached the core out of band and could abort a rejoined frame or let stale votes into it.
     - high
     - Loss travels in the stream as abort markers. The core ends an open frame on an abort or on a start-of-frame without end-of-frame. The host flag is status only.
     - ``tb-test`` clock_stop_front, clock_stop_rear and sync_break
   * - 4
     - A frame above the ceiling was dropped, so no lanes were published.
     - high
     - Every frame is voted and published. Points above 57,600 set DENSE, points lost to a full FIFO set DROPPED and are counted. Markers have a reserved entry.
     - ``tb-full`` density_over (58,000 points, DENSE set, published in time), ``tb-test`` overflow (DROPPED counted), marker_front and marker_rear (a planted marker loss reported once in the camera register)
   * - 5
     - A per-line lossless rule lets 600 points in 600 pixels overflow a 512-entry FIFO, and a perspective ramp backs up about 3,120 points.
     - medium
     - A 4,096-entry FIFO and a lossless rule per interval of pixel clocks.
     - ``tb/unit/point_fifo`` at the exact edge and one point past it, ``tb-full`` density_uniform and density_ramp with no point dropped
   * - 6
     - Thirty-two parallel peak engines need about 9,000 LUTs per camera against 2,500.
     - medium
     - One shared engine per camera reads one heading plane at a time with EBR plane buffers.
     - out-of-context run of ``peak_engine`` (194 MHz at speed 8, 1,184 LUT4 and carry cells, 3 EBR), 33,877 cycles per frame in its smoke test
   * - 7
     - Pooled 3x3 maxima cannot break ties, so a two-bin plateau gives two candidates or none.
     - medium
     - Every bin is compared with all 26 neighbours, not below earlier ones and above later ones.
     - ``model-tests`` peak group, ``tb/unit/peak_engine`` (232 cases at three read latencies)
   * - 8
     - One commit applied at different frames in different stages, so fit settings changed between IRLS passes.
     - medium
     - One apply point at VSYNC with the settings tag in the start-of-frame marker, two sets in the core, settings fixed until publication.
     - ``tb-test`` commits, with commits at random times and one during the fit
   * - 9
     - SPI at 5 MHz drives MISO 80 to 117 ns after the falling edge while the master samples at 100 ns.
     - high
     - MISO is launched from the detected rising edge, with one turnaround byte.
     - ``tb/host_smoke`` with the SCK phase swept in 1 ns steps, ``tb-test`` at 5 MHz (worst MISO setup 34 ns over the 10 ns the master needs), budget in ``doc/interface.rst``
   * - 10
     - A free-running display drifts against the front camera and shows lanes two frames late for seconds at a time.
     - low
     - Display timing locked to the front frame end plus 3.5 ms, corrected in vertical blanking.
     - ``tb-test`` display_straight, display_curved, display_lane_change, display_dashed and display_first_lock (lock after power-up, every frame equal to the model, lanes one frame late), display_drift_fast and display_drift_slow (lock held through two one-line corrections at 100 ppm either way); ``tb-full`` full_display_straight, full_display_curved, full_display_dashed, full_display_drift_fast and full_display_drift_slow at 720p
   * - 11
     - Grade 7 is about 16 % slower, so a path that only meets 135 MHz on grade 8 needs a stage that changes latency.
     - medium
     - Every pipeline is built for grade 7, and every full-size run also routes at speed 7.
     - full-size runs at speed 8 and 7 from ``runs/pnr-2026-12-21-first.md`` to ``runs/pnr-2026-12-21-four-seeds.md``, where every clock meets on four seeds at speed 8 and two at speed 7, and ``pnr7`` in ``make release``
   * - 12
     - A constraint fault such as a camera clock cut tenfold or two swapped pins passes every CI step.
     - medium
     - CI checks every LPF location, I/O type and frequency against the pin and clock plan, and packs with the LPF.
     - ``check-lpf-selftest`` on nine bad LPFs, planted fault M001 in ``mutation``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - With two settings sets, a second commit before the next VSYNC overwrites the set that the live frame is still using, and a commit between VSYNC and the end of the frame's processing has no free set.
     - high
     - A commit is held pending, with COMMIT_BUSY readable, until a frame carrying the previous tag has been published or aborted.
     - ``tb-test`` commits (the second commit inside one frame held by COMMIT_BUSY for about 2.5 ms), ``tb/host_smoke``
   * - 14
     - Re-locking the display by shortening one frame removes up to 400 lines and so cuts active video.
     - high
     - The phase is taken up only in vertical blanking, at most 30 added lines or one removed line a frame, with 720 active rows always sent.
     - ``tb-test`` display_rejoin_a, display_rejoin_b and display_rejoin_c, rejoins at eight phases that include the largest correction and a start 85 of 160 lines past the target, with H_D active rows and F_D - 1 to F_D + 30 lines in every frame and the lock within ceil(F_D / 30) + 2 frames; ``tb-full`` full_display_rejoin_a and full_display_rejoin_b at 720p, one rejoin 400 lines past the target
   * - 15
     - A core reset alone after an odd number of publications leaves core and host on the same result bank, and a reset toggle synchroniser sends a false event.
     - high
     - Every handshake, bank swap and event synchroniser is one reset unit, and results read invalid until the next publication.
     - ``tb-test`` reset_core and reset_host, each after an odd and an even number of publications
   * - 16
     - A controller reading 48 bytes across a publication gets one lane's coefficients from two frames.
     - high
     - A coherent read: one CS_N burst sees one frozen bank of a triple buffer, and the core always writes a third bank, so a reader never delays a publication.
     - ``tb-test`` coherent (two publications inside one slow burst, each burst reads one frame), ``tb/host_smoke``

Cases found in later work
-------------------------

These cases were found by tests and by working the rules through while the display, the host registers and the camera were built. They are kept here with their covers in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - With a lock delay D only a little above (F_D - H_D) L_D, the steps of 30 lines pass over the window in which the lengthening stops, and at 720p with D = R + 1 about 97 % of phases never lock.
     - high
     - D must be at least (F_D - H_D + 29) L_D, which leaves a window of 30 lines.
     - ``model-tests`` display group (the lock simulated from every phase), ``tb-test`` display_rejoin_a, _b and _c
   * - 18
     - A soft reset cleared by a CONTROL write is released inside that burst, and the SPI timing then puts the next CS_N falling edge five host cycles after the release, so no burst can begin in the first host cycle after a core or display reset.
     - medium
     - The release comes a fixed four host cycles after the host sees CS_N high, so the first host cycle after every release is a legal burst start.
     - ``tb-test`` access_core, access_display, access_front_run and access_rear_run, ``tb/host_smoke`` at 16 CS_N phases
   * - 19
     - Paint in a deep shadow falls below LUMA_MIN, so a marking seen only beyond a bridge shadow is fitted from far points and lands 10 to 47 cm off at 10 m (shadowed roads 87.5 %).
     - medium
     - A stripe test by width for pixels below LUMA_MIN, with the reach set by the controller from its homography.
     - ``make accuracy`` and ``accuracy-second``, ``model-tests`` stripe group, ``tb/camera_smoke`` shaded frames, ``tb-full`` shadowed_bridge
   * - 20
     - The capture's monitor toggles were cleared synchronously, so with the camera clock stopped in reset they kept their last values, and in simulation they stayed unknown until the first camera edge.
     - low
     - The monitor outputs are cleared asynchronously by the camera reset.
     - ``four-state`` (camera clocks starting after the RESET_N release)
   * - 21
     - A sticky marker-lost level can only report the first loss after each camera reset, so a bit "since the last read" could not work.
     - low
     - The capture sends a marker-lost toggle, and FRONT_CAMERA and REAR_CAMERA bit 18 is set by it and cleared on read.
     - ``tb-test`` marker_front and marker_rear
   * - 22
     - read_slang puts a ``(* keep *)`` on a declaration onto the wire only, so Yosys merged the sixteen per-unit reset copies of the core channels into one flip-flop, and the reset fanned out across the device from it.
     - medium
     - The keep sits on the register process, and every synthesis counts the copies in the netlist.
     - ``flow/check_reset_copies.py`` in ``synth``, ``check-reset-copies-selftest`` on a merged netlist
   * - 23
     - The settings sets reach the core and the display settings reach the pixel clock with no synchroniser, so a host write inside the window in which the receiver takes them would be taken half old and half new without any test noticing.
     - medium
     - Assertions at each receiving side check that a set never changes from the read of its frame's start to the copy, that a result which is not LOST finds its set unchanged, and that the display settings hold while the raster takes them.
     - ``core_settings_checker``, ``frame_settings_checker`` (from the VSYNC that tags a frame to the core's copy) and ``display_settings_checker`` (from the commit and across a display reset) in every ``tb-test`` scenario, ``unit-tests`` settings_checks with one planted fault each
   * - 24
     - A testbench tap bound to a signal that the RTL no longer has is tied off by Verilator without an error, so the scoreboard loses every FIFO read and the scenarios fail for the wrong reason, or a check passes silently.
     - low
     - The testbench build treats an implicit net as an error.
     - ``tb-build`` (``-Werror-IMPLICIT``), seen to stop on the old FIFO tap
   * - 25
     - The crossing delays were read by eye from the eight worst paths of the report, so a crossing path over its bound, a crossing without a path, or a cross-clock path missing from the list would have passed.
     - medium
     - Every routed run times every cross-clock and asynchronous path against the bound of its crossing in ``constraints/crossings.csv``, and the smallest hold slack of each clock against the assumed clock skew.
     - ``flow/timing_paths.py`` in every ``pnr`` run, ``timing-paths-selftest``

Grade-7 move
------------

The move to speed grade 7 keeps every rate, clock, pin and latency. The plan for it was worked through in the same way, against the speed-7 figures of the timing database and the per-unit use of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - At speed 7 an EBR output without its register is valid 4.8 ns after the clock in the database (5.05 ns with nextpnr's routing into the cell), so every block RAM read in the core clock leaves about 2 ns of the 7.4 ns cycle, and every core unit stopped near 160 MHz out of context against its goal of 180.
     - high
     - Every core RAM and ROM and the FIFO's read side use the DP16KD output register (``ecp5_ram``, ``ecp5_rom``), in place of the hold register that each read already had, so no cycle count changes.
     - ``flow/check_ebr_registers.py`` in ``synth`` (104 blocks), ``check-ebr-registers-selftest``, ``unit-tests`` ram_primitives on the DP16KD model, ``tb-test``, ``formal``
   * - 27
     - The crossing list bounded the PLL lock and RESET_N into each domain's reset synchroniser by one period of that domain, a bound that an asynchronous assertion does not need, and the lock from the corner of the device took 5.2 to 6.9 ns to the core synchroniser, 0.46 ns inside the bound at speed 7.
     - medium
     - The bound is one clk_host period, with its argument in the pin document. The two properties it rests on, assertion as soon as the input arrives and release at the second edge, are simulation assertions in ``reset_sync``.
     - ``flow/timing_paths.py`` in every route, ``unit-tests`` reset_sync with three planted faults
   * - 28
     - The per-unit table of release 1.0 put 2,824 carry-chain halves under "other", so the growth of an adder or counter in any unit would not have been seen against the rule that no unit grows by more than a tenth.
     - medium
     - Cells are counted per unit from the synthesized netlist, with the carry cells that nextpnr adds given to their chain's unit and only top-level cells in "other". The release 1.0 baseline is committed and every synthesis can be compared with it.
     - ``unit-growth`` in ``make release``, ``unit-growth-selftest``
   * - 29
     - ``make release`` reported the out-of-context step as passed with every core unit below its goal at speed 7, and a step stopped on a time limit as failed only by its exit code.
     - low
     - Every release step gates, a step that did not run to its end is FAIL, and a step that only reports says MISS when its figures miss their goal.
     - ``release-summary-selftest``

Review of the fit limits and STRIPE_ALL
---------------------------------------

The two limits of an IRLS pass (the nearest weighted point within 16 m of ZMIN, abs(c2) at most 2^18) and the STRIPE_ALL point rule were worked through at their limits, on errors and across mode changes. We took camera loss, commits, a lane change, an empty road, the density ceiling, the Z window, the point store, the display and what the controller sees in the result block. The figures come from ``make accuracy`` and ``make accuracy-second`` on the model with both changes and the reach of 0.225 m, compared with the runs of release 1.1. Both changes are now in the RTL, and the covers name the tests that run them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The interface says that every valid lane that is not refined is the centre of its candidate's bin. A matched lane whose first pass fails carries the coefficients of its slot in the previous result instead, and with the limits such lanes are common and last. In the runs 275 and 370 lanes are matched but not refined, and a slot stays so for up to 15 and 26 frames in a row, so its coefficients can be a bin centre or a fit from almost half a second before.
     - low
     - The interface's Lanes to trust states that a matched lane that is not refined keeps its slot's previous coefficients for as long as its passes fail. Publishing the candidate's coarse lane in that case was tried on the model and gained 3 and 6 trusted marking frames of 4,530 and 5,973, which does not justify new fit cases and RTL.
     - ``model-tests`` core stream_reach (frame 402 published with the coefficients of frame 401) and stream_zmin; ``tb-test`` fit_limits (row 37)
   * - 31
     - The display draws every valid lane. With the limits the side lobes of ``s_bend_tight`` and ``straight_bus`` front stay matched and not refined instead of turning trusted every other frame, and in the runs 99 of 1,008 and 143 of 1,086 front frames draw a lane more than 0.5 m from every marking. Only 25 and 3 of these frames hold a trusted lane that far off.
     - medium
     - The snapshot takes the matched and refined bits with the valid bits, and a lane is drawn only when all three are set (specification, Snapshot and Drawing). A marking that comes into view is then drawn from its second frame on.
     - ``model-tests`` display test untrusted_lanes; ``tb/display_smoke`` stacked frames of statuses 1, 3, 5 and 7 with the planted fault plant-valid-only (of a valid, a matched and a refined lane only the last is drawn); ``tb-test`` display_new_lane (a front marking painted from frame 6 is not drawn in the display frame showing that frame and is drawn in the one showing frame 7, judged at the pins, and the check fails with the planted fault PLANT_DISPLAY_VALID_ONLY), with the images of the other display scenarios taken from the changed model
   * - 32
     - With no weighted point z_near is not defined, and the pass rule tests it before D. With FIT_MIN_POINTS 0 and an empty band the model skips the reach test and fails the pass as singular, while an RTL that starts its minimum at the top of the z range fails it on reach. The result is the same, but the reference cases name the failure.
     - low
     - The reach condition applies only when n > 0. With n = 0 the pass fails because D = 0.
     - ``model-tests`` fitter reference cases no_weight, min_points_0_no_weight and min_points_0_one_far; the same cases in ``tb/fit`` (``fit_reference.py`` replays every case of ``fit.txt``, and its limits scenario has n = 0)
   * - 33
     - With CELL_SHIFT 14 or 15 a store cell spans 32 m or more. Points arrive far to near, so the nearest cell keeps the first 64 that reach it, which on a solid line are its farthest ones. A marking seen from ZMIN on with 64 band points more than 16 m beyond ZMIN then fails every pass on reach.
     - low
     - CELL_SHIFT must be 13 or less (specification, Point store), and ``settings_problems`` reports a larger value. With cells of 16 m or less, a band with a point in its nearest cell always passes the reach test on the first pass, because every band point has w > 0 there at the reset BAND_HALF and WEIGHT_SHIFT.
     - ``model-tests`` fitter test cell_shift_reach (a solid line from 4 m to 40 m refines with CELL_SHIFT 13 and fails on far_points with 14), and settings test cell_shift_check
   * - 34
     - The reach limit follows ZMIN. With ZMIN at -4096 it lies 18 m from the camera, a Z window shorter than 16 m never uses it, and a ZMIN beyond 20 m moves it beyond 36 m, so no ZMIN makes every pass fail. A controller that sets ZMIN nearer than the road seen on the last region row leaves its markings less than 16 m in which to show a weighted point, and dashed lines with long gaps then fail in some frames.
     - low
     - None in the rule, which keeps the window and the limit in one setting. The interface's settings block states how ZMIN places the limit.
     - ``model-tests`` fitter reach_limit and reference cases at ZMIN -4096, -3072, -97, 0, 100 and 16382, core stream_zmin (a commit of ZMIN -2048 refines a band that failed at -3072); ``tb/fit`` limits scenario at ZMIN -4096, -3072, -97, 100, 5000 and 16382; ``tb-test`` fit_limits and commit_modes
   * - 35
     - With STRIPE_ALL set, the test from an outer edge of a double line looks one reach across and ends on the other line when the line width plus the gap is less than the reach (two 0.10 m lines 0.10 m apart against 0.225 m). Only the two inner edges then stay points. No scene has a double line.
     - low
     - None in the rule. The interface's stripe reach states the effect, and the lane is fitted on the inner edges.
     - ``model-tests`` stripe test stripe_all_double_line (outer edges dropped and inner edges kept with the bit set, all four kept with it clear)
   * - 36
     - STRIPE_ALL exists only in the model. The host masks POINT_THRESHOLDS to bits 23:0, so the bit reads 0 and never reaches the capture, and ``marking_points.sv`` takes the luma or the stripe test. A controller that sets the bit gets different points from the RTL and the model wherever a bright band is wider than the reach.
     - high
     - The bit travels with MAG_MIN and LUMA_MIN on a port set_stripe_all, the capture takes it at VSYNC with the other thresholds, and it removes the luma test from the point rule while the STRIPE word is not zero (interface, port table).
     - ``tb/host_smoke`` with the offset 2 mask 0x01ff_0fff; ``tb/camera_smoke`` frames with the bit set (a bright band wider than the reach dropped, narrow paint kept, no effect with the STRIPE word zero) against the model; ``tb-test`` commit_modes, which toggles STRIPE_ALL and moves ZMIN on both cameras; ``tb-full`` full_wet_third; ``model-tests`` settings stripe_all_bit (bit 24 set, bits 25 to 31 ignored) and words_round_trip
   * - 37
     - The fit limits exist only in the model. The RTL fitter refines a band whose nearest weighted point lies more than 16 m beyond ZMIN, or whose pass gives abs(c2) above 2^18, so its coefficients differ from the model's in those frames. The IRLS row of the frame-end budget (49,851 cycles) was measured without the limits.
     - high
     - None in the text. z_near is a running minimum beside the sums, and both compares fit the cycle that checks the 24-bit range. A compare given a cycle of its own adds one cycle a pass, at most 32 a frame (0.24 us), and the budget row is then taken again from the fitter's smoke test.
     - ``tb/fit`` with the reach and curvature cases of ``fit.txt`` in ``fit_reference.py``, a limits scenario of 30 cases and random fits that fail unless each limit fails a pass, the longest fit still 49,851 cycles; ``tb-test`` fit_limits, roads painted only beyond 20 m for two frames and bent about 5 m for one, which fails unless the model reports far_points and curvature passes on each camera and every RTL result equals the model's; ``tb-full`` full_wet_third, where the rear lanes fail 15 passes on curvature
   * - 38
     - The documents still accept a commit for as long as the camera is flagged lost, with a special rule for the LOST result of the cut frame. With frames shorter than the core's processing, complete frames wait in the FIFO when the camera stops and are published normally later, and such a commit can rewrite their set. ``camera_settings.sv`` in the tree no longer makes the exception.
     - medium
     - The exception is removed. A commit waits for a result with the current tag whether or not the camera is lost (specification and interface, Settings and commit). This replaces the last clause of the fix of row 13.
     - ``tb-test`` commit_lost_front and commit_lost_rear (complete frames in the FIFO when the clock stops, a commit while flagged lost, every frame published with its own set), commit_window
   * - 39
     - The capture takes the geometry, the thresholds and the STRIPE word from host-domain flops without a synchroniser, and STRIPE_ALL joins them. No checker watches these fields, because ``frame_settings_checker`` compares only the core's fields from the tagging VSYNC to the copy. A frame whose camera-side values do not belong to its tag is found only when its points differ.
     - low
     - None in the rule. The frame checker also records the camera-side fields of each tag at its commit and compares them with the values the capture takes at a frame's VSYNC.
     - ``frame_settings_checker`` capture_as_tagged, bound in every top-level scenario; ``unit-tests`` settings_checks faults luma_after_commit and stripe_at_vsync
   * - 40
     - At the density ceiling STRIPE_ALL can only remove points, because a point with the bit set passes the magnitude and stripe tests, which also make it a point with the bit clear. The lossless rule, the 4,096-entry FIFO, DENSE at 57,600 and the 80 votes of a point are unchanged. The stripe test reads the row buffer of the columns already passed, so no point leaves later.
     - none
     - None needed.
     - ``tb-full`` density_uniform, density_ramp and density_over with the bit clear; ``model-tests`` stripe test stripe_all_subset (on random frames the points with the bit set are a subset of those with it clear)
   * - 41
     - Bit 24 of POINT_THRESHOLDS was unlisted, so it read 0 and ignored writes, and no other field of the register map moves. STRIPE_ALL is 0 at reset and the limits are constants, so a controller written for release 1.1 gets the same points and only the fit limits change. OUT_RANGE and SATURATED count votes, which the limits do not touch and the bit can only lower.
     - none
     - None needed.
     - ``model-tests`` settings reset_words; ``tb/host_smoke`` mask (row 36)
   * - 42
     - Loss and rejoin, an empty road, FIT_PASSES 0, a lane change, and a lane that alternates between refined and not refined. A lost frame clears the lane state, so the first frame after a rejoin publishes coarse lanes and the limits act from the second. An empty road gives no candidate and no pass. FIT_PASSES 0 runs no pass, so neither limit applies. At 1 m/s sideways a marking moves under 2 cm a frame against a MATCH_DIST of 0.5 m, and a failed pass keeps its slot's coefficients, around which the next frame's band is taken.
     - none
     - None needed.
     - ``model-tests`` core stream_loss, stream_passes, stream_reach (refined, far_points, refined again), stream_zmin and stream_curvature; ``make accuracy`` on ``dashed_lane_change``; ``tb-test`` fit_limits
   * - 43
     - A controller that reads only the result block sees in STATUS whether a lane is trusted, and FRAME bit 16 tells it whether a commit of ZMIN or STRIPE_ALL applied to the frame. It cannot tell which condition failed a pass, where the nearest weighted point lay, or how old the coefficients of a lane that is not refined are. The trust rule needs none of these.
     - none
     - None needed. Words 30 and 31 stay reserved.
     - ``tb-test`` scenarios, which compare every result word with the model

Findings of the release 1.2 runs
--------------------------------

The first whole-device routes of the fit limits, STRIPE_ALL and the trusted-lane display came in the release runs, and three findings followed from them. A fourth came from the fix of the third.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The STRIPE_ALL register of each camera's settings crosses from clk_ref to the camera's pixel clock like the other camera settings, but Yosys names it after the top-level wire, so the crossing list's pattern for the settings unit missed it and every seed failed as an unlisted crossing. The short-frame and unit tests do not route the device, so none of them could see it.
     - low
     - The camera settings rows of ``constraints/crossings.csv`` also match ``front_set_stripe_all*`` and ``rear_set_stripe_all*``. The capture takes the bit at VSYNC under the settings tag, as it takes the thresholds.
     - ``flow/timing_paths.py`` in every route of ``make seeds`` and ``make seeds7``; ``frame_settings_checker`` capture_as_tagged
   * - 45
     - On seed 2 at speed 8 one flip-flop of the rear fitter (``u_rear_core.fitter.result_c1[0]_TRELLIS_FF_Q_90``) was placed at column 62, one column outside the rear region, in a slice of display logic, although the floorplan constrains it to that region. Timing met on that seed, and the other seven routes hold every constrained cell inside its region.
     - low
     - nextpnr's annealing refinement tests the region of the cell that it moves but not of the cell that it displaces, so an unconstrained display cell swapped onto the flip-flop's bel sent the flip-flop to column 62. ``flow/region_keep.py`` runs before routing and moves any such cell to the nearest legal free bel inside its region, and stops nextpnr on a cell joined to its slice by carry or DI (floorplan document).
     - ``make region-keep-selftest`` (a planted stray fails ``flow/region_usage.py`` without the script and passes with it, a planted DI flip-flop stops it); ``make region-usage`` in the release runs of ``9115da5`` and ``075d094``, where the script moved this flip-flop back
   * - 46
     - The SPI budget assumed 1.0 to 3.0 ns of routing from each SPI input buffer to its synchroniser flop, but the crossing list bounded that path only by one host period. In the release 1.2 routes MOSI takes 3.35 ns on seed 3 at speed 8 and 3.12 ns on seed 3 at speed 7, and CS_N 0.90 ns on seed 4 at speed 7, outside the range at both ends. Every SPI margin stays positive with the routed figures.
     - low
     - The assumed range is 0.5 to 4.0 ns and the interface budgets are recomputed from it (MISO setup 30.955 ns at speed 7). The SPI pins row of ``constraints/crossings.csv`` bounds every route at 4.0 ns, so a slower route fails. The lower end is checked since row 47.
     - ``flow/timing_paths.py`` in every route; ``make check-io-budget``; the release routes of ``075d094`` checked again with the new bound (all pass, and seed 3 at speed 8 fails against 3.0 ns)
   * - 47
     - The SPI budget takes 0.5 ns as the shortest routing from an SPI input buffer to its synchroniser flop, but the crossing check compared only the longest delay of each path with a bound. A route that placed a synchroniser flop beside its PIO and reached it in 0.4 ns would have passed every check, and the spread of the pin paths in the MOSI and order margins would have grown by 0.1 ns beyond the budget.
     - low
     - A crossing can have a lower bound in the last column of ``constraints/crossings.csv`` (``min_ns``). ``flow/timing_paths.py`` compares it with the shortest delay of every path at the minimum corner, fails the route on a path under it and gives the fastest path with its margin in ``paths.txt``. The SPI pins row has 0.500 ns.
     - ``make timing-paths-selftest`` (under_min_bound fails with the lower bound above the fastest route of the small design, the base case passes with one below it); the release routes of ``075d094`` checked again (all pass, fastest 0.903 ns, and seed 4 at speed 7 fails against 1.0 ns)

Review of the I/O edges and the result CRC
------------------------------------------

IO_EDGES and the CRC of the result block were specified before their RTL was written, and the specification was reviewed against the current RTL, the Trellis timing database and a CRC-32C routine, with cases at limits, errors and mode changes. The first text made a change of the capture edge a sync error. The rows give what that review showed and the text that replaced it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The controller holds a sensor in reset, which stops its PCLK, writes IO_EDGES under the camera soft reset and releases both. When PCLK returns, the edge synchroniser and the reset release both settle at the second PCLK edge, so at the third edge the capture sees a change that the first text called a sync error, and in a four-state run the comparison is X and reaches the sync error toggle and the FIFO write. The controller can neither avoid this false sync error nor tell it from a true one.
     - high
     - The edge synchronisers are not reset. The capture holds the rising-edge selection in reset and takes the synchronised bit at every VSYNC rising edge, so a change is never a sync error and a frame never changes edges part way.
     - ``tb-test`` edges_reset_front and edges_reset_rear (edge written under a camera soft reset with PCLK stopped and restarted), edges_switch_front and edges_switch_rear (in mid-traffic), each expecting no sync error and no lost frame; ``four-state`` case edges. They pass on the IO_EDGES and CRC branches merged outside this branch, which neither is yet; edges_launch_front and edges_launch_rear fail there with a false sync error (README known issues) (passed on ``7675e5a``); the Icarus four-state run with late camera clocks (passed)
   * - 49
     - The camera and display budgets still gave the single-edge input register's figures and called falling-edge capture and disp_pclk inversion an RTL change. The IDDRX1F has its own setup and hold (0.353 and 0.215 ns at speed 7), the database gives none against the falling edge, and a falling-edge capture depends on the PCLK duty cycle, which the budget did not assume.
     - medium
     - Both budgets are given at both settings and both grades from the IDDRX1F and ODDRX1F figures, with the falling-edge setup and hold and the PCLK duty cycle as marked assumptions, and ``tools/io_budget.py`` recomputes them.
     - ``make check-io-budget`` and its self-test (pass)
   * - 50
     - The paths from the IO_EDGES flops to the two camera pixel clocks and to clk_pix match no row of ``constraints/crossings.csv``, so every route would fail as an unlisted crossing, as the STRIPE_ALL paths did (row 44).
     - medium
     - Three rows bound each path to its first synchroniser stage by one period of the receiving clock.
     - ``flow/timing_paths.py`` in every route of ``make seeds`` and ``make seeds7`` (every route of ``3b32039`` passes, ``runs/pnr-2026-12-23-io-edges-crc.md``)
   * - 51
     - The order and latency of the IDDRX1F outputs were not stated, Yosys has only a black box for the cell and the netlist models had none, so the simulation model and the netlist model could follow different guesses. The rising-edge samples arrive one PCLK later than from the single-edge register, so the reset setting is not exactly release 1.2.
     - medium
     - The interface document states the order (a rising sample and the falling sample after it, both at the next rising edge) and the added PCLK of latency. The RTL model and the netlist model follow it, and the design does not depend on the order, because the capture switches edges only inside vertical blanking and checks no HSYNC interval across the switch.
     - ``make gate-smoke`` with the IDDRX1F netlist model (passed on the netlist of ``ef80d8a``); ``make tb-test`` at both settings in the edges scenarios (passed)
   * - 52
     - A change of the edge bit seen after the end-of-frame marker and before VSYNC would, under the first text, write an abort marker that the core discards, so the frame is published good with the sync error bit set, and a change seen in the VSYNC cycle belongs to the old frame while one a cycle later aborts the new one.
     - medium
     - Removed with row 48: the bit is taken only at VSYNC rising edges.
     - ``tb-test`` edges_switch_front and edges_switch_rear, the bit changed in the region, in the back porch, 5.5 PCLK before and 6.5 PCLK after a VSYNC and 1 PCLK either side of one, each with no sync error and no lost frame (passed on ``7675e5a``)
   * - 53
     - The CRC step takes up to 21 bits of crc XOR data per output bit, three LUT levels, and with the multiplexer of word 31 behind it the path has the depth of the one that keeps the core channel at 176.40 MHz alone at speed 7.
     - medium
     - Removed with row 56. The CRC now takes one bit a cycle, so each register bit is one step of its neighbour and the feedback bit. Its input is a byte of the word, loaded every eight cycles and shifted, because a 32-way bit select gave five LUT levels and the worst path of the unit alone at speed 7 (5.59 ns). Word 31 is the inverted step of bit 31 of word 30, one LUT level in front of the data register.
     - ``make ooc UNIT=core_channel`` at both grades (``runs/ooc-2026-12-23-result-crc.md``): 202.14 MHz at speed 8 and 178.64 MHz at speed 7, neither worst path through the CRC; ``crc_in_step`` in every simulation
   * - 54
     - The controller's checks misjudged blocks after the change itself. A camera soft reset restarts the frame count at 1, which the rule on missed frames read as 64,336 missed frames, the count wraps after 65,536 frames, and two blocks of zeros after a core PLL unlock were called a link fault although STATUS shows no valid result.
     - medium
     - The interface document compares counts modulo 2^16, restarts the comparison after RESET_N and a camera soft reset, and treats a block of zeros as no result, with STATUS read before a failed CRC counts as a fault.
     - interface document, Result CRC; the scoreboard's CRC check on every result read, blocks of zeros included, and ``compare.py`` of the netlist smoke test
   * - 55
     - The time at which a change takes effect had no reference point, the no-added-cycle rule was stated in two documents, and the new text cited a document by file name.
     - low
     - The change is counted from the IO_EDGES flop, four host cycles after the last SCK rising edge of the write, the cycle rule is stated once in the Frame-end budget, and the text cites the interface document by title and section.
     - interface document, I/O edges and Result CRC
   * - 56
     - The CRC takes 467 LUT4 and 65 flip-flops in each core channel. The control row of each core channel then grows over release 1.0 by 29.2 % and 29.9 % in LUT4 and by 10.6 % and 10.5 % in flip-flops, above the tenth that the grade-7 move allows, and ``make unit-growth`` fails.
     - medium
     - The CRC is formed one bit per core cycle and the core writes one word every 32 cycles, which adds 961 cycles (7.1 us) before the publication (specification, Frame-end budget). The control rows then take 1,578 and 1,596 LUT4 (+3.7 % and +5.7 % over release 1.0) and 1,028 and 1,027 flip-flops (+8.0 % and +7.9 %). ``latency_exact`` checks that LATENCY still counts to res_publish.
     - ``make unit-growth``; ``make ooc UNIT=core_channel`` at both grades (``runs/ooc-2026-12-23-result-crc.md``); ``latency_exact`` in every simulation

Review of the camera-foot rule
------------------------------

The camera-foot rule of the model, the specification and the interface was worked through by hand against the fitter and frame control of the RTL, with the headlight reflections of the wet roads, a puddle bend, camera outages and lane changes as cases. Nothing was built or run for the review. Units below are u = 2^-9 m and r = 32 FOOT_RADIUS, so FOOT_RADIUS 4 gives r = 128 u (0.25 m). The RTL does not have the rule yet, so every cover is a model test or an accuracy run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - With FOOT_RADIUS at 0 no lane is near and abs(c0) >= 0 always holds, so every refined lane gave its slot HELD. A controller that commits the homography with FIT at reset and FOOT_RADIUS 4 later keeps the following car's headlight reflection (c0 0.365 m, abs(F) below 0.15 m, refined in every frame) trusted for good from the first frame of the new tag. Raising the radius from 4 to 8 keeps a lane at 0.3 m from the foot trusted in the same way.
     - high
     - A slot gains HELD only while FOOT_RADIUS is not 0. HELD and CLEAR of every slot are cleared at a start-of-frame whose set has another FOOT_RADIUS than the frame before. The interface asks for FOOT_RADIUS in the commit of the first homography.
     - model tests ``foot_trust`` and ``foot_rule_radius_change`` (a stripe at the foot under 0 and then 4, a stripe 0.3 m off under 4 and then 8)
   * - 58
     - An abort marker with no frame open was discarded and a camera reset lost only an open frame. A camera reset between the core reading one end-of-frame and the next start-of-frame (1.5 % to 4.4 % of every frame), or a pixel clock that stops in the vertical blanking, therefore kept the lane state and HELD over an outage of any length. After a 10 s outage in a rear lane change, a following car's headlight reflection (X = 0.0365 Z) was matched to the held slot at the foot and stayed trusted.
     - medium
     - HELD and CLEAR of every slot are cleared, and the lanes kept, at an abort marker or FIFO reset with no frame open and at a start-of-frame whose frame count is not the previous plus one (specification, Frame control and Resets). The lanes themselves are unchanged, so the results with the rule off are those of release 1.2.
     - model test ``foot_rule_break_between_frames`` (FIFO reset, abort marker, skipped count); a top-level camera reset and a clock stop after the end-of-frame are *open* until the RTL has the rule
   * - 59
     - The compare on c0 protects only lights whose reflection lies within r of the camera at 10 m. A following car's reflection has abs(c0) 0.31 m to 0.40 m, so one frame in which a puddle edge bent its fit to F = 0.47 m gave the slot HELD, and the reflection stayed trusted when it returned to the foot.
     - medium
     - A slot gains HELD only in the third refined frame in a row clear of the camera (2-bit CLEAR per slot, reset by any refined frame that is not clear and by an unrefined one). The lamp lane of the third set was bent for two frames.
     - model test ``foot_rule_bent_frames`` (bends of one and two frames stay flagged, three give HELD); ``make accuracy``, ``accuracy-second`` and ``accuracy-third``
   * - 60
     - A lost frame, a core reset or a frame without a candidate for the marking clears HELD, after which a marking straddled at the foot stays flagged. The interface still said that a marking is trusted from its second frame and that a marking moving under the camera stays trusted, and the specification that it is drawn from its second frame.
     - medium
     - Lanes to trust lists the events that take HELD away with their effect, and the three sentences are corrected. Keeping the lane state through one lost frame was not taken up.
     - model tests ``foot_rule_lane_change`` (lost frame at the foot) and ``foot_rule_lane_change_break`` (empty frame and core reset halfway)
   * - 61
     - The rule tests lanes against X = 0 at Z = 0, but nothing required the homography's road frame to have its origin below the camera. With X = 0 on the vehicle axis and the camera 0.3 m off it, every reflection lies 0.3 m from X = 0 and the rule does nothing.
     - low
     - The specification (Coordinates and settings) and the interface (Settings block) require X = 0, Z = 0 at the point below the camera and say that the rule depends on it.
     - *open*, an accuracy scene with a camera mounted off the axis
   * - 62
     - The RTL cost estimate argued from the STATUS word, but the lane state of candidate 3 is loaded in FINISH, two cycles after its estimate is final in STORE, and F registered over two stages plus the compare needs three. FOOT_RADIUS in the settings sets, the settings checker and the crossing list, and the flip-flops of F were not counted.
     - low
     - F_FOOT starts from the solver's coefficients in ADOPT, so its two adder stages end in STORE and FINISH and the compare and HELD meet the lane state load. The estimate with the settings wiring and the flip-flops is in the camera-foot rule record.
     - *open*, a fitter smoke test with FIT_PASSES 1 and candidate 3 refined at the foot once the RTL has the rule
   * - 63
     - The specification named the offset at the foot F, which Drawing already uses for its lane test, and the model notes did not list ``clear_of_camera``.
     - low
     - The offset at the foot is F_FOOT, ``foot_offset`` in the model, and the model notes list every function of the rule.
     - document review only

Camera rejoin, fresh settings and waited frames
-----------------------------------------------

Three faults were shown at the top-level ports of the RTL and one on the flow, and the scenarios written for the first showed a fourth in the capture (row 68). The per-set capture fields and the frame-end event queue change the plan's settings crossing and frame control, so they were worked through as the rows say before their routes were made.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - PCLK stops for 30 us in the vertical blanking and returns 1 to 7 pixel clocks before the next VSYNC. The start-of-frame reaches the monitor before the first clock toggle, so the flag clears while the clock timer still shows expiry and is set again in the next host cycle. The second rising edge raises a second lost interrupt and closes the frame that has just started, which is published LOST. A camera soft reset with PCLK stopped and VSYNC high gives the same.
     - high
     - A start-of-frame restarts the monitor's clock timer (interface document, Camera monitor).
     - ``tb-test`` rejoin_front and rejoin_rear (returns 1 to 10 pixel clocks before VSYNC and the soft-reset case, one lost interrupt each, the frame published equal to the model)
   * - 65
     - After a camera reset or a loss the capture takes its fields at the first VSYNC whatever the tag shows. A commit carried out within about 120 ns before that VSYNC copies new fields into the one set of capture fields before the tag toggles, so the frame carries the old tag with the new thresholds, and a field caught during the copy can take bits of both values.
     - high
     - The capture fields are kept per set beside the core fields, a commit writes only the set that the tag does not name, and the capture takes the set that its synchronised tag names (interface document, Settings and commit and Host unit connections). The frame timer of the monitor follows the set that set_tag names. The host unit grows by about 200 flip-flops and each camera channel by about 95 LUT4 for the select.
     - ``tb-test`` commit_vsync_reset and commit_vsync_loss (commits with CS_N rising 0 to 200 ns before the first VSYNC after a soft reset or a loss, each frame equal to the model with the set its tag names); capture_as_tagged in every scenario
   * - 66
     - With frames shorter than the core's processing, a frame's frame-end event comes while the core still works on the frame before, and the one stored time was overwritten. The earlier frame took the later frame's time (LATENCY 55,795, about 30 us before the earliest possible publication) and the later one read all ones.
     - medium
     - Frame-end events carry bits 3:0 of the frame count into a queue of eight in the core channel's LUT RAM. The end-of-frame entry takes the event of its frame, events of aborted frames are dropped, and after an overflow none is kept until the FIFO has been empty, so a frame never takes another frame's time (specification, Frame control and results). The first queue decided its pop from the LUT RAM read in one cycle and limited speed 7 at 143.0 MHz; the decision now uses registered count bits.
     - ``tb-test`` latency_dense and latency_backlog; the scoreboard judges the LATENCY of every published frame against that frame's own event; assertions event_served and latency_exact
   * - 67
     - The synthesis stamps hashed the file list and its entries, but the RTL loads three tables by $readmemh, so a changed table kept the old netlist and everything built from it.
     - medium
     - Both synthesis stamps take every file under ``rtl/`` (``runs/stamp-tables-2026-12-24.md``).
     - ``make check-stamps``, which fails on the old stamps, and its self-test
   * - 68
     - The input cells hold zero in reset, so a camera reset released while HSYNC is high shows an HSYNC rising edge part way into the pulse. The line timer starts there, the next real edge gives a line length error, and the frame that the release starts inside VSYNC is lost.
     - medium
     - HSYNC edges are taken from four pixel clocks after the release, when real samples have reached both HSYNC registers. A release inside VSYNC still starts a frame (specification, Resets).
     - ``tb-test`` rejoin_front and rejoin_rear, whose reset round releases the camera at the start of a line inside VSYNC
