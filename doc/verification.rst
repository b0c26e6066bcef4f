Verification
============

The reference for every check is the bit-exact model, which implements ``doc/specification.rst`` stage by stage. The model's own unit tests and the RTL unit tests were written from the specification by engineers who did not write the code under test, and expected values come from independent references (Python with big integers) rather than from the code. The top-level testbench feeds the FIFO entries that each core channel actually read into the model and compares every word of every result block read over SPI.

CI checks
---------

``make test`` runs these in order and ends with ``N passed, N failed``. A step that cannot run (a missing tool, file or report section, a time-out, an undecided proof) fails.

=========================  ==========================================================================================================
Target                     What it checks
=========================  ==========================================================================================================
``lint``                   Verilator ``-Wall``, slang ``-Werror`` and Icarus 13 on the whole RTL
``model-tests``            96 model unit tests: CORDIC, Sobel, marking rule, FIFO entries, projection edges, vote sets, peak rule with plateaus and list merging, IRLS against a big-integer reference, core entry streams
``model-smoke``            the model on synthetic stripes through its library and its command line
``accuracy-smoke``         16 frames of one rendered sequence through the model, bar 90 % within 10 cm
``unit-smoke``             the unit authors' own smoke tests: camera channel (38 short frames, 6,227 entries, the CORDIC on all 4.2 M inputs), host unit (SPI with the SCK phase swept, commits, coherent reads), peak engine (24 cases), projection (3,258 outputs), fitter against an exact big-integer reference; the projection and fitter tests also synthesize their unit and fail if a multiplier lost its own registers
``unit-tests``             ``tb/unit``: the point FIFO at the exact edge of the lossless rule and one point past it, with the read clock phase swept, and resets of each side; peak plateaus and the candidate list; vote bank offset and window edges, saturation and counters
``formal``                 k-induction on ``vote_bank``: no two updates of a bin in the loop together under the slot schedule, and the bank equals a plain memory; three planted mutants must fail
``tb-test``                13 top-level scenarios on short frames, both cameras on drifting clocks, listed below
``check-lpf``              every LPF location, I/O type and frequency against the pin, bank and clock plans and the Trellis database
``check-lpf-selftest``     the LPF check fails on each of nine bad LPFs
``synth``                  the whole design through Yosys, with a log check that fails on an aborted tool, an undriven net or a memory mapped to registers
``pack``                   nextpnr packs the netlist with the LPF, and every camera and display register lands in an I/O cell
``mutation``               the planted faults of ``tests/mutation/faults.csv`` (one in the LPF) must each be caught by their check
=========================  ==========================================================================================================

Top-level scenarios
~~~~~~~~~~~~~~~~~~~

==================  ====================================================================================================
Scenario            Case
==================  ====================================================================================================
plain_straight      straight road, both cameras, results equal to the model word for word
plain_curved        curved road, SPI at 2.5 MHz
commits             commits at random times, two inside one frame (COMMIT_BUSY holds the second), one during the fit
coherent            publications inside a slow result burst, each burst reads one frame
reset_front         front camera reset alone in mid-region traffic, after an odd and an even publication count
reset_rear          the same for the rear camera
reset_core          core reset alone during voting and between frame end and publication
reset_display       display reset alone
reset_host          full reset through RESET_N
clock_stop_front    front pixel clock stopped mid-region, loss flagged, LOST result, rejoin, commit while lost
clock_stop_rear     rear pixel clock stopped for longer than the frame time-out
sync_break          broken syncs mid-region, abort and rejoin at the next VSYNC
overflow            a frame that overfills the FIFO, DROPPED counted, later frames equal to the model
==================  ====================================================================================================

Runs outside CI
---------------

===================  ======================================================================================================
Target               What it does
===================  ======================================================================================================
``accuracy``         every rendered road sequence, both cameras, through the model, against the 10 cm bar
``tb-full``          full 720p frames on both cameras at the density ceiling, uniform and ramped, and above it
``tb-coverage``      the CI scenarios with Verilator line coverage, per file
``ooc``              one unit out of context at its target frequency
``pnr``, ``pnr7``    the whole design placed and routed at speed 8 and 7
``seeds``            four placement seeds side by side
``release``          all full-size runs and the bitstream from a clean checkout
===================  ======================================================================================================

Not covered yet
---------------

- The display overlay is not built, so its locking to the front camera, the phase correction in vertical blanking and the lane drawing have no test. The rules are in the specification, and the cases are rows 10 and 14 of ``doc/design_review.rst``.
- A soft reset is released by the last bit of the CONTROL write, so the first SPI access after it comes about 300 ns later, not in the first host cycle. Pixels and FIFO traffic do arrive in the first cycle after each release.
- No gate-level simulation of the netlist and no four-state run of the whole top in Icarus have been made.
