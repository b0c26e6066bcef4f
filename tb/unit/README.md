# Unit testbenches

These testbenches drive the point FIFO, the peak engine and the vote engine through their ports and compare them with expectations taken from the specification alone. Each Python reference implements the rule of the specification directly, and none of them reads the RTL or the C++ model.

`tb/unit/run_all.sh [build folder]` runs every test, prints one line per test and a final count of passed and failed tests. It exits non-zero on a failed test, a missing tool or file, or a time-out (`UNIT_TIMEOUT`, 1,200 s per test by default). The default build folder is `build/utest`. Each `run.sh` can also be run alone, and `RTL=<folder>` points it at another copy of the RTL.

| Test | Simulator | Run time (2 cores) |
|---|---|---|
| point_fifo | Verilator 5 (all cases), Icarus 13 (eight cases, four-state) | 32 s |
| peak_engine | Verilator 5, RD_LATENCY 9, 4 and 1 | 41 s |
| vote_engine | Verilator 5, VOTE_RD_LATENCY 9 and 11 | 48 s |
| vote_checks | Icarus 13, the engines clean and with six planted faults | 70 s (four jobs) |
| settings_checks | Icarus 13, a core channel, a capture model and a display raster clean and with twelve planted faults | 48 s |
| ram_primitives | Icarus 13, the RAM and ROM wrappers behavioural and on DP16KD cells, clean and with five planted faults | 23 s |
| io_edges | Icarus 13, the camera input cells with the capture, and the disp_pclk output, clean and with five planted faults | 55 s |

## Point FIFO

The write clock runs at 74.25 MHz and the read clock at 135 MHz, in the exact ratio 11 : 20. The phase of the read clock against the write clock is a testbench setting, and the cases use twelve phases spread over one read period plus 2.0 ns. The reader behaves like the core channel. It requests a read for the next cycle on `read_request` whenever its slot allows one by then, the FIFO registers the request and reads its head in that cycle unless it is empty, in reset or read in the cycle before, and the reader then waits 16 cycles. An idle reader therefore takes an entry in the first cycle that `read_empty` is low. The writer offers a point on its clock whatever the FIFO shows, writes it only while `write_ready_point` is high and otherwise drops and counts it. A marker is written while `write_ready_marker` is high.

The drain is 135 / 16 / 74.25 = 5/44 entries per pixel clock. A burst from an empty FIFO of N points, one every g clocks, spans T = (N - 1) g + 1 clocks, and the rule allows it when N <= 4,095 + 5/44 T. The largest bursts are therefore:

| Spacing g | Rule limit | Largest N |
|---|---|---|
| 1 | 4,620.0 | 4,620 |
| 2 | 5,299.3 | 5,299 |
| 4 | 7,506.9 | 7,506 |

Every case checks that every accepted entry comes out once and in order. The cases are:

- the largest burst, with no point dropped and an end-of-frame marker after it;
- the same burst plus one point, where no point but the last may be dropped. The rule guarantees only the points up to its edge, and whether the last one finds two free entries depends on the pointer crossing, so it may go in. At one point a clock the marker that follows must go in while `write_ready_point` is low, so it takes the reserved entry. The frame-end event must give one `frame_end_pulse`;
- a reset of the write side alone and of the read side alone, 1, 3 and 20 cycles long, in the middle of a burst of one point a clock, and once while the FIFO is full and dropping.

In the reset cases both `write_in_reset` and `read_in_reset` must be high while either reset input is high, both ready outputs must be low, and `read_empty` must be high from the second read edge in reset. The entries accepted before the reset and not yet read are lost, and after it the reader must get the entries accepted after the release and no others, starting with the point offered in the first write cycle after `write_in_reset` falls. The reader keeps requesting through the reset and in the first read cycle after it ends, and nothing may be taken there.

### Result

The first version of the FIFO dropped point 4,619 of the largest one-point-a-clock burst at about 9 % of the read clock phases (1.70 to 2.35 ns of every 7.41 ns), because the round trip from a write to the writer seeing the pop it allows was one register too long: the first pop of an empty FIFO came 6 + d read cycles after the write (d from 0 to 1 for the wait for the first read edge), and a pop reached the write side at the fifth write clock after it. With the 525th pop at 8,390 + d read cycles after the first write, the margin was 0.5 - 0.55 d pixel clocks, between +6.7 ns and -0.7 ns.

The write side now uses a pop one write clock earlier (the binary conversion register after the two-flop synchroniser was removed), which gives a margin of about 0.95 pixel clocks (12.8 ns) at the worst phase, and every case passes. The burst plus one point at a spacing of 4 then keeps all its points, which the rule allows. Registering the read request at the FIFO left the pop times unchanged, because an idle reader requests in every cycle, and every case still passes.

## Peak engine

A behavioural model of the vote engine read port holds 32 x 1,024 bins. A read sampled at one clock edge returns its bin RD_LATENCY edges later and zeroes the bin, and outside a read `rd_data` carries a pattern that the engine must ignore. `peak_reference.py` writes each case with the peaks of the specification in scan order and the final candidate list.

For every case the testbench checks the candidate outputs after `done`, that every bin was read exactly once and is zero afterwards, and the peaks in scan order. The peaks are taken at the input ports of the candidate list (`dut.u_list.peak_*`), so that a plateau that gives a second peak is caught even when the merge would hide it. A change of that instance name stops the testbench from building.

The 32 directed cases cover box plateaus inside a plane and across headings b and b + 1, plateaus touching headings 0 and 31, curvatures 0 and 15 and offsets 0 and 63, single bins in the corners, a whole plane and the whole accumulator at one value, the non-convex example of the specification and two wider ones, bins equal to the threshold and one above it (thresholds 0, 40 and 262,142), ties in the list, the merge at six and seven offset bins, a peak that removes two listed entries, a full list and the end-of-scan limit of a sixteenth of the first entry on both sides of its edge, in small and in 18-bit counts. A further 200 random cases place clusters and dense three-level noise, which give plateaus of every shape. All cases pass at the three latencies.

## Vote engine

`vote_reference.py` computes TAN and EDGE from their formulas, checks them against `heading_tan.hex` and `heading_edge.hex`, and applies the vote arithmetic of the specification to each point. The testbench sweeps the banks after reset, clears the counters, sends one point per 16-cycle slot, waits for `idle` and then reads every bin through the read port twice. The first read must match the reference and the second must read zero. The bank memories start random (`--x-initial unique`), so the first sweep is needed.

| Case | Points |
|---|---|
| offset bin edges | A_k + 65536 = -1, 0, 131,071 and 131,072 in banks 0, 5, 16, 26 and 31, on rows 0, 7 and 15 |
| sweep after votes | 50 random points, then a sweep, so every bin must read zero while the counters keep the votes |
| heading window edges | t_k = EDGE[b] - 1, EDGE[b], EDGE[b+5] - 1 and EDGE[b+5] for seven banks including 0 and 31, with G = 0 and with G non-zero so that the edge falls on one row |
| random points | 600 points over the Z window and the slope range |
| repeated points | 40 points, each sent up to 30 times |
| saturation | 262,145 copies of one point with Z' = 0, which casts 80 votes, so 80 bins reach 262,143 and 160 votes are counted as saturated |

The saturation case fills the bins by votes and needs no test hook. All cases pass at both latencies. The counters must match the reference.

## Vote bank checks

`vote_checks_tb.sv` drives the vote engine and the peak engine in the frame order of the core channel. It waits for the same engine outputs as the core channel but takes every step in the first cycle they allow: the sweep after reset, a burst of points, the peak scan as soon as `idle` is high, another burst right after the scan, a sweep as after an abort, and a last burst once `sweep_busy` is low and `idle` high. A point is offered in every cycle, so the engine alone spaces the slots. The last point of each burst votes on all 16 rows of bank 0, which the scan reads first.

`plant_fault.py` copies the RTL folder into the build folder and applies one fault, and `run.sh` simulates the clean copy and every fault, four at a time (`JOBS`). The test passes only when the clean copy fires no bank check and each fault fires its own check and no other, and every simulation runs to its end. A fault whose text is no longer found in the RTL fails the test. The faults and the checks they fire are listed in *Formal verification*, section *Assumption checks*.

## Settings crossing checks

`settings_checks_tb.sv` drives one core channel and one display raster the way the host unit drives them, with a model of the point FIFO's read port and of the capture's VSYNC, start-of-frame fields and FIFO write. The core clock is 135 MHz, the host clock 27 MHz, the camera clock 74.25 MHz and the pixel clock about 450 ppm below 74.25 MHz, so the display commits meet the pixel clock at many phases. `frame_settings_checker` is instantiated in the testbench, the other two checkers in the units.

In the core channel, frame 1 (tag 1) loses its start-of-frame to a full FIFO, after which set 1 is rewritten. Frame 2 (tag 0) waits in the FIFO while the core sweeps its banks after reset and then opens from SEEK. Frame 3 (tag 1) starts while frame 2 is open, so its start-of-frame waits through the LOST publication of frame 2, about 8.7 us. Set 0 is rewritten after frame 2 has copied it, a change that no commit makes any more but that the checks allow for a frame published LOST, and again while frame 3 waits. An abort marker then ends frame 3, and frame 4 (tag 0) waits in the FIFO through the LOST publication of frame 3. Meanwhile set 1 is rewritten, the camera is flagged lost, set 0 is rewritten, and an abort marker for frame 4 follows as the camera returns, so frame 4 is published LOST.

The display takes 24 commits, each changing the values one host cycle before disp_tag toggles. The next commit changes them 9 to 12 host cycles after the toggle, and 9 is the earliest that the host allows. Commit 16 falls inside a display reset, 4 host cycles after it begins and 8 before the release, and toggles disp_tag to 1, so the raster takes the values at the third edge after the release.

`run.sh` compiles the testbench once and runs it clean and with each fault (`+fault=<name>`). The clean run must end with three core copies of tags 0, 1 and 0, three LOST publications (two with publish_changed or lost_result) and 24 display copies, and no check may fire. Each fault must fire its own check alone, with the expected set, frame or edge in the message:

| Fault | Check | Planted change |
|---|---|---|
| seek_read | settings_stable | set 0 changes at the core edge that reads its start-of-frame entry |
| pending_start | settings_stable | set 1 is written 100 host cycles after its start-of-frame is read, while it waits |
| copy_other_set | copy_watched | open_tag is forced to 1 at the copy of the frame that carries tag 0 |
| publish_changed | set_at_publication | res_lost is forced low from the copy of frame 2, so its publication after set 0 was rewritten reads as a result |
| fifo_wait | tagged_set_stable | set 0 is written while the start-of-frame of frame 4 waits in the FIFO and the camera is not lost |
| start_tag_flip | start_as_tagged | the start-of-frame of frame 4 reaches the FIFO with tag 1, while the capture tagged it 0 |
| lost_result | rewritten_frame_lost | res_lost is forced low at the publication of frame 4, whose set was rewritten while the camera was lost |
| luma_after_commit | capture_as_tagged | LUMA_MIN changes after the commit of set 0, before the VSYNC of frame 2, with no new commit |
| stripe_at_vsync | capture_as_tagged | STRIPE_ALL flips at the last host edge before the VSYNC of frame 3 |
| display_after_tag | display_settings_stable | DISPLAY_DELAY changes again at the first pixel clock edge after disp_tag toggles |
| display_before_tag | display_commit_stable | DISPLAY_DELAY changes again at the first pixel clock edge after commit 8 has changed the values, before its toggle |
| display_release | display_release_stable | commit 16 changes the values at the last pixel clock edge of the display reset |

The checks and their windows are described in *Verification*, section *Settings crossing checks*.

## Block RAM wrappers

`ram_primitives_tb.sv` drives `ecp5_ram` and `ecp5_rom` in the shapes that the design uses. `run.sh` builds it twice: once behavioural, and once with `SYNTHESIS` defined, so that the wrappers place DP16KD cells and the cell model of the netlist smoke test (`tb/gate_smoke/ecp5_models.sv`) simulates them. `count_cells.py` counts the cells under each shape in the compiled design, and the synthesis build must hold the counts below while the behavioural build holds none. Held to the synthesis counts, the behavioural build must fail the count.

| Shape | Clocks | DP16KD cells |
|---|---|---|
| RAM 1,024 x 18 | core | 1, x18 |
| RAM 2,048 x 26 | core | 3, x9 |
| RAM 2,048 x 36 | camera writes, core reads | 4, x9 |
| RAM 64 x 36 | core | 1, 512 x 36 |
| RAM 128 x 18 | core | 1, x18 |
| ROM 1,024 x 14 | core | 1, port A |
| ROM 512 x 34 | core | 1, ports A and B |

The core clock runs at 135 MHz and the camera clock at 74.25 MHz, and their rising edges meet every 24.9 us. Each RAM is first filled address by address, then written at random (in three write edges of four, one write in eight to a group of eight addresses), and finally read in one sweep of every address. Until the sweep the reader takes one of the last 16 addresses written or any address. A read never samples the address that a write edge at the same instant writes, because the specification leaves that word undefined. Each ROM holds a pseudo-random INIT, is read at random for 4 x DEPTH edges and then swept.

The scoreboard compares read_data, four-state, with the word at the address sampled two read edges earlier, and only for addresses already written. Each shape must compare at least DEPTH words. A clean run compares 97,788 words in each build with no mismatch. Each fault must fire its own check alone, in both builds:

| Fault | Check | Planted change |
|---|---|---|
| ram_one_edge | ram_word | every RAM scoreboard expects the word one read edge after its address |
| rom_one_edge | rom_word | every ROM scoreboard expects the word one edge after its address |
| rom_row_swap | rom_word | words 37 and 38 of the 512 x 34 ROM table are swapped |
| nothing_compared | compared_words | the 128 x 18 RAM scoreboard compares nothing |
| same_address | same_address | the 1,024 x 18 RAM reads once the address that the same edge writes |

## I/O edges

`io_edges_tb.sv` drives `camera_input` and `cam_capture` from a short raster (16 x 8 active in 40 x 14) and `clock_forward` from its own clock, about 300 ppm slower. A stand-in for the marking pipeline returns the frame-last tag five clocks later, so the capture closes every frame normally. VSYNC rises 0 to 3 clocks before the HSYNC leading edge, a different lead in each frame. The sensor first launches 3 ns after the rising edge of PCLK, so the falling-edge samples are one clock ahead of the rising-edge ones and every switch moves the stream by a clock, and then 3 ns after the falling edge, where both samples are equal. In each mode the capture edge bit changes 23 times, in mid-frame, in blanking and at every clock from 10 before to 10 after the HSYNC leading edge of the line where VSYNC rises, with two frames after each change. Twice more the bit changes during a camera reset with PCLK stopped, and the reset is released at the second edge of the returning clock. The inversion level of disp_pclk changes 60 times at phases that walk across the clock, once inside a display reset.

The checks are:

| Check | Rule |
|---|---|
| no_sync_error | the sync error toggle never changes out of reset |
| no_abort | no abort marker is written |
| frame_starts | every VSYNC after a release gives one start-of-frame marker, counting up from 1 |
| edge_at_vsync | the selection changes only in the clock after a VSYNC rising edge |
| edge_taken | after a VSYNC rising edge the selection equals a bit that was stable for the four clocks before it |
| edge_in_reset | the selection is 0 from the second clock of a camera reset |
| pclk_reset | disp_pclk is 0 in reset |
| pclk_level | eight clocks after a change disp_pclk is the inverse of clk_pix with the level at 0 and equal to it with the level at 1 |
| pclk_phase | no phase of disp_pclk out of reset is shorter than half a period |
| pclk_change | each change out of reset makes exactly one phase of a whole period |

`run.sh` runs the clean copy and then five faults, each planted by sed in a copy of the RTL and each caught by its check: the line check kept across the switch (`line_checked`, no_sync_error), the two clocks of settling dropped (`no_settling`, no_sync_error), the selection taken in every clock (`any_time`, edge_at_vsync), the high half taken at the rising edge (`same_edge`, pclk_phase) and the high half held at 0 (`never_inverted`, pclk_level). A fault whose edit no longer applies fails the test.

## Not covered

- Drift between the two FIFO clocks. The clocks keep their nominal ratio, and the phase sweep stands in for it.
- Resets of the peak engine and the vote engine in mid-scan, and a point offered less than 16 cycles after the previous one.
- A FIFO unit reset that drops a waiting start-of-frame, in the settings crossing test. The top-level reset scenarios meet it.
- The OCE and RST inputs of the DP16KD model, which the wrappers hold inactive, and the x1, x2 and x4 modes of RAMs deeper than 2,048 words, which the cell model does not implement.
- Setup and hold at the camera inputs. The sensor model changes its outputs 3 ns after an edge, so both samples are always clean, and a sample taken while the data changes is not modelled.
- Icarus runs of the peak and vote testbenches. Both build in Icarus 13, but a case takes about a minute, so only Verilator runs them here.
