Bit-exact model
===============

The model is a C++17 library in ``model/include/ldw`` and ``model/src`` that follows the specification stage by stage with the integer operations of the RTL, and a command-line tool built on it. Each stage is a function or a class of its own, so a testbench or a unit test can check one stage at a time: points, FIFO entries, projected points, votes, accumulator contents, peaks, candidates, IRLS passes and the result block. The arithmetic is 64-bit, with ``__int128`` for the projection quotients, the IRLS determinants and the display test. Division truncates toward zero and a right shift of a signed value is arithmetic, as in the specification.

Stages
------

==================  ============================================================================
Header              Contents
==================  ============================================================================
``tables.hpp``      ``Tables::load`` reads the six constant tables
``settings.hpp``    ``Settings`` with the register reset values, conversion from and to the 18 words of a settings block, the text form, ``set_stripe_reach`` (the controller's STRIPE rule)
``gradient.hpp``    ``sobel``, ``luma_max``, ``cordic`` and ``gradient`` (per-pixel planes of a frame)
``fifo.hpp``        ``marking_points`` in raster order with ``stripe_reach`` and ``stripe_test``, 36-bit entries (``encode_*``, ``decode_entry``), ``frame_entries``
``projection.hpp``  ``project``: S1, S2, S3, X_u, Z'_u, placed, a, b, c, num, den, s, E, G, votable
``vote.hpp``        ``vote_set`` (the votes of one point), ``Accumulator`` with its three counters
``peaks.hpp``       ``is_peak``, ``insert_candidate``, ``scan_peaks``, ``coarse_lane``
``fitter.hpp``      ``fit_z``, ``lane_value``, ``in_band``, ``foot_offset`` (F_FOOT), ``near_foot``, ``clear_of_camera``, ``foot_trust`` with ``FootTrust``, ``store_cell``, ``PointStore``, ``match_candidates``, ``fit_pass``, ``fit_lane``
``lane.hpp``        ``Coefficients``, ``Lane`` (with HELD and CLEAR), ``LaneState``, ``hold_frames``
``core.hpp``        ``CoreChannel``, ``FrameRecord``, ``build_result``
``detector.hpp``    ``Channel`` (frames to results for one camera), ``Detector`` (both cameras and the display)
``display.hpp``     ``DisplaySettings``, ``DisplaySnapshot``, ``render_display``, ``display_lane_terms``, ``lock_lines``, ``write_ppm``
==================  ============================================================================

``ldw/ldw.hpp`` includes them all. Every stage takes the tables as an argument.

The tables are read at run time from ``rtl/tables``. The folder of the checkout is compiled in as the default, and a caller can name another one. A missing file, a first line that is not a ``//`` comment, a line that is not a hex word of the table's width, or a wrong line count throws ``std::runtime_error``, so a stale or truncated table never runs silently.

Core channel
------------

``CoreChannel`` takes the FIFO entry stream of one camera as the FIFO delivers it and returns a ``FrameRecord`` for every entry on which the core would publish. The record holds the result block and all intermediates of the frame: the points and their projections, the accumulator before the peak pass (when asked for), the counters, the peaks and candidates, the band stores, the matches, every IRLS pass and the lane results. The frame takes a copy of the settings set named by the tag of its start-of-frame marker, so a change of a set during an open frame applies from the next frame on, as a commit does.

=================  ==================================  ===============================================
Entry              No frame open                       Frame open
=================  ==================================  ===============================================
point              discarded                           projected, banded and voted
start of frame     opens a frame with its count, tag   lost result for the open frame, then opens a new frame with this marker
end of frame       discarded                           peaks, matching, IRLS, result block
abort              discarded                           lost result, SYNC_ERROR when the reason is 0
=================  ==================================  ===============================================

``reset_fifo()`` stands for a camera reset or a reset of the FIFO unit and ends an open frame as lost. With no frame open it clears HELD and CLEAR of every slot. ``reset()`` stands for a core reset. It publishes nothing and clears the banks and the lane state. The LATENCY word reads zero in the model. CRC covers LATENCY, so the model gives it only for a lost frame, whose LATENCY is zero, and leaves it zero otherwise. ``block_crc`` gives the CRC of any block's words 0 to 30 and ``crc32c`` that of a byte string.

``Channel`` turns frames into entries with no FIFO loss (every end-of-frame marker carries zero dropped points) and runs them through its own core channel. The frame count starts at one after construction, and a settings commit is taken at the next frame under the other tag. ``Detector`` holds a front and a rear channel and draws the display from the latest results.

Choices the specification leaves open
-------------------------------------

The model makes the following choices. Each is marked in the code where it is made.

- A lost result carries FRAME (the count and tag of the open frame's start-of-frame), FLAGS with only LOST and SYNC_ERROR, and POINTS. All other words read zero, DROPPED included, because a lost frame has no end-of-frame marker.
- DENSE is set when POINTS exceeds 57,600.
- A start-of-frame marker inside an open frame loses the open frame and then starts a new frame. An end-of-frame marker with no frame open is discarded. An abort marker with no frame open publishes nothing and clears HELD and CLEAR of every slot, and so does a start-of-frame marker whose frame count or FOOT_RADIUS breaks from the one before, ahead of its frame.
- The frame count of a result comes from the start-of-frame marker. The count in the end-of-frame or abort marker is not compared with it.
- A matched candidate whose first IRLS pass fails is published with the coefficients of its lane from the previous frame, with matched set and refined clear, because the estimate before the first pass is the lane's.
- The number of passes is min(FIT_PASSES, 8), so 0 runs no pass.
- An abort reason other than 0 gives LOST without SYNC_ERROR.
- The region is every row with y >= 0, which is H - H/2 rows, and x = u - W/2 rounds W/2 down, so odd sizes are defined too.
- Settings outside the ranges of the specification (row shifts above 18, a Z window outside -4096 to 16383) are computed at full width. The stated widths of E, G and the stored z no longer hold then, and the RTL may differ. The tool warns about such settings.

Bound checks
------------

The debug build keeps the bound checks (``LDW_CHECK``), which abort with the file and line when a value leaves its stated range. They cover the Sobel outputs, the CORDIC x, y and z widths, the magnitude and theta, the S terms, the projection numerators, num and den, s, E and G, A_k and t_k, the entry fields, the IRLS sums, the determinants and every term of the display test. Checks whose bound relies on the settings ranges (numerators, num, den, E and G) run only when the settings are inside them. The release build drops every check.

Display
-------

``render_display`` draws one W_D x H_D frame from a ``DisplaySnapshot`` and the ``DisplaySettings`` (the four display registers). A snapshot holds whether a result was published since the last reset of the crossing, the four lanes with their valid, matched and refined bits and coefficients, the homography, e1, e2, ZMIN and ZMAX of the set named by the result's tag, and both lost flags. ``make_snapshot`` builds it from a front result block and that set, and ``empty_snapshot`` gives the state after a reset of the crossing.

Only a lane with all three bits set (``DisplayLane::trusted``) is tested. The lane test is evaluated for every pixel of rows v >= H_D / 2 directly as the specification writes it, with S3 > 0, the multiplied-out Z window and -B <= F <= B, all in ``__int128``. The debug build checks every term against the width the specification derives for it (S below 2^27, the products below 2^54, the four terms of F below 2^105, 2^110, 2^112 and 2^113, F below 2^114, B below 2^93, F - B and F + B in 116 bits and the window terms in 47 bits), so no pixel is skipped and a register value outside its field stops the run. ``display_lane_terms`` returns F and B for one pixel so that a test can compare them with its own arithmetic.

``lock_lines`` gives the lines n that the display adds to a frame, from the pixel clocks c since the latest front frame-end event, whether an event was seen since the display reset and the front lost flag, as the specification's table does. The top-level testbench uses it to judge the frame lengths at the display pins.

Command-line tool
-----------------

``build/model/ldw_model`` runs one camera channel::

    ldw_model --settings FILE (--frames FILE | --entries FILE) [options]

================  ==========================================================================
Option            Meaning
================  ==========================================================================
--settings        settings of tag 0
--settings1       settings of tag 1 (entries mode), default the tag 0 file
--frames          raw frames, uint16 little-endian words, width x height per frame, back to back
--entries         FIFO entries, one hex word a line
--tables          table folder, default the compiled-in one
--count           stop after this many frames
--entries-out     write the FIFO entries of every frame (frames mode), usable as --entries input
--points          every point read, per result
--projections     every projected point, per result
--accumulator     non-zero bins before the peak pass, per result
--fits            every IRLS pass, per result
--display         display image after the last result (PPM), at the camera's active size, both cameras shown as not lost
================  ==========================================================================

The settings file holds one ``key = value`` a line, with ``#`` starting a comment. The keys are the field names of ``Settings`` (``width``, ``height``, ``line_length``, ``frame_lines``, ``mag_min``, ``luma_min``, ``stripe_all``, ``h11`` to ``h33``, ``e1``, ``e2``, ``zmin``, ``zmax``, ``peak_threshold``, ``band_half``, ``match_dist``, ``fit_passes``, ``weight_shift``, ``fit_min_points``, ``cell_shift``, ``foot_radius``, ``stripe_base``, ``stripe_slope``). A key that is not given keeps its reset value. Values are decimal or ``0x`` hex, and a value that does not fit its register field is an error.

In an entries file, blank lines and text after ``#`` or ``//`` are ignored. Besides hex words, the lines ``fifo_reset`` and ``core_reset`` call the two resets at that point of the stream.

For every published result the tool prints::

    frame N count C tag T entries E [lost]
    candidate I b B k K o O votes V
    result W0 W1 ... W31

N counts results from 0, E is the number of entries pushed since the previous result (the one that published included), and the 32 result words are in hex. The dump files start every line with N:

===============  ===============================================================================
File             Columns after N
===============  ===============================================================================
points           x y theta
projections      x y theta S1 S2 S3 placed votable X_u Z'_u num den s E G
accumulator      b k o value
fits             lane pass S0..S4 T0..T2 n D D0 D1 D2 c0 c1 c2 outcome
===============  ===============================================================================

A missing or unreadable file, an unparsed line, a partial frame or an input with no frame or entry makes the tool stop with exit code 1.

Build
-----

``model/model.mk`` is included by the top Makefile and builds into ``build/model``:

- ``model-build`` builds ``libldwmodel.a`` and ``ldw_model`` with ``-O2 -DNDEBUG``.
- ``model-debug`` builds the same with the bound checks into ``build/model/debug``, plus ``model_smoke``.
- ``model-smoke`` runs ``model_smoke``, which renders two bright vertical stripes under a top-down homography (X_u = 8 x, Z'_u = 15360 - 48 y), runs three frames, an abort, a start-of-frame inside a frame, the plateau example of the peak rule and a round trip of the tool through its entries mode, and ends with a line of passed and failed counts.

A change of compiler flags rebuilds the objects through a flag stamp.

Run times
---------

Measured with the release build on this machine (one core, other jobs running), frame to result block:

=============================================  ==========  ========
Frame                                          Points      Time
=============================================  ==========  ========
Flat road, no marking                          0           15 ms
Two stripes, top-down homography               2,880       20 ms
Two curved markings, perspective homography    6,055       16 ms
Stripes every 32 columns, perspective          56,880      64 ms
=============================================  ==========  ========

The gradient and marking points take about 15 ms of every frame. At the density ceiling the projection takes about 16 ms and the votes about 36 ms.
