Lane detector interface
=======================

The vehicle controller sees the image as an SPI slave with 256 word registers of 32 bits, an active-low interrupt line (IRQ_N) and a reset input (RESET_N). The host unit runs from the 27 MHz board reference, so the controller can read PLL lock and camera status before the PLLs have locked. It holds the register file, one settings shadow per camera with the commit logic, the two camera loss monitors and the two result crossings from the core clock.

SPI transfers
-------------

The slave uses SPI mode 0 (SCK idle low, data sampled on the rising edge) with SCK up to 5 MHz. SCK, CS_N and MOSI are oversampled in the host clock through two-flop synchronisers. A transfer is one CS_N low burst:

- Byte 0 is the command, 0x02 for a write and 0x03 for a read. With any other value the rest of the burst is ignored until CS_N rises.
- Byte 1 is the word address.
- A write then sends 4 bytes per word, most significant byte first.
- A read then sends one turnaround byte, on which MISO is 0, and then 4 bytes per word, most significant byte first.

The address increments after each word and wraps from 0xFF to 0x00. Bytes are sent most significant bit first. A write to a read-only or unmapped word is ignored, and a read of an unmapped word returns 0. A write word that CS_N cuts short is discarded. MISO is driven low whenever the slave has no read data to send, including while CS_N is high.

A write takes effect when the last bit of its word is received. A read word is sampled when it is fetched, which is one word ahead of its transfer. The first word of a read is fetched at the end of the address byte, and each later word when the word before it starts to shift out. A burst that stops early leaves its last fetched word unsent, and that word has no side effect.

Examples
~~~~~~~~

Write 0x0000000F to IRQ_ENABLE (0x03):

=====  ====  ====  ====  ====  ====  ====
Byte   0     1     2     3     4     5
=====  ====  ====  ====  ====  ====  ====
MOSI   0x02  0x03  0x00  0x00  0x00  0x0F
MISO   0x00  0x00  0x00  0x00  0x00  0x00
=====  ====  ====  ====  ====  ====  ====

Read ID (0x00) and STATUS (0x01) in one burst, with both PLLs locked and nothing else set:

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Byte   0     1     2     3     4     5     6     7     8     9     10
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
MOSI   0x03  0x00  0x00  0x00  0x00  0x00  0x00  0x00  0x00  0x00  0x00
MISO   0x00  0x00  0x00  0x4C  0x44  0x57  0x31  0x00  0x00  0x00  0x03
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Timing
~~~~~~

Because SCK is seen two to three host cycles late, the slave cannot launch MISO on the falling edge in time. It launches each MISO bit from the detected rising edge instead, which leaves a whole SCK period before the master samples that bit at its next rising edge. MOSI is taken from the same host clock edge that first sees SCK high, so MOSI and SCK keep their relative timing through the synchronisers.

The master must meet these figures:

===========================================  ========
Parameter                                    Value
===========================================  ========
SCK period                                   200 ns min
SCK high time, SCK low time                  80 ns min
CS_N falling to first SCK rising edge        100 ns min
Last SCK falling edge to CS_N rising         100 ns min
CS_N high between bursts                     200 ns min
===========================================  ========

The high and low times give every SCK level at least two host clock edges. The CS_N figures keep CS_N and SCK edges more than two host cycles apart, so their order survives the synchronisers.

The MISO budget is counted from a rising SCK edge at the master to the MISO change that follows it. MISO leaves the host unit from a flop and passes one more host cycle in the I/O output register of the top level. Figures marked A are assumptions until the board and the master are known.

==================================================  =========  =========
Step                                                Min (ns)   Max (ns)
==================================================  =========  =========
SCK on the board (A)                                0.5        1
Input buffer and routing to the first flop (A)      1          3
Wait for the capturing host clock edge              0          37
Second synchroniser stage and the launch flop       74         74
I/O output register                                 37         37
Clock to pad, LVCMOS33 output (A)                   3          6
MISO on the board (A)                               0.5        1
Total                                               116        159
==================================================  =========  =========

With the next rising edge 200 ns after the first and a master setup time of 10 ns (A), the setup margin is 200 - 159 - 10 = 31 ns. With a master hold time of 5 ns (A), the hold margin is 116 - 5 = 111 ns. Without the I/O output register the setup margin would be 68 ns.

For MOSI, the master changes the bit at each falling edge, half a period away from the rising edges on both sides. The slave takes MOSI at the first host clock edge that sees SCK high, which is at most 37 ns after the SCK edge reaches the flop, plus 3 ns for a metastable flop to settle (A). With a master skew of 5 ns between SCK and MOSI (A) and a master clock-to-output time of 10 ns (A), MOSI is stable for 100 - 10 - 5 = 85 ns before the SCK edge and for 100 - 5 - 37 - 3 = 55 ns after it.

The smoke testbench sweeps the SCK phase against the host clock in 1 ns steps and measures a MISO setup of 43.9 ns at the master (33.9 ns over the 10 ns setup), with the board and output delays set to 1 ns for SCK and 7 ns for MISO.

Register map
------------

=========  ==============  =============  ==========  ===========================================================================================================================================================================================
Address    Name            Access         Reset       Bits
=========  ==============  =============  ==========  ===========================================================================================================================================================================================
0x00       ID              R              0x4C445731  "LDW1"
0x01       STATUS          R              see bits    [0] core PLL locked, [1] pix PLL locked, [2] front lost, [3] rear lost, [4] front result valid, [5] rear result valid, [6] front commit busy, [7] rear commit busy, [8] display commit busy
0x02       IRQ_STATUS      R/W1C          0           [0] front result published, [1] rear result published, [2] front lost flagged, [3] rear lost flagged
0x03       IRQ_ENABLE      RW             0           same bits as IRQ_STATUS
0x04       CONTROL         RW             0x00000300  [0] front soft reset, [1] rear soft reset, [2] core soft reset, [3] display soft reset, [8] front camera RESET_N pin level, [9] rear camera RESET_N pin level
0x05       COMMIT          W, reads 0     -           [0] commit front settings, [1] commit rear settings, [2] commit display settings
0x06       FRONT_CAMERA    R              0           [15:0] last good frame count, [16] lost, [17] sync error seen since the last read, cleared on read, [18] marker lost since the last read, cleared on read
0x07       REAR_CAMERA     R              0           same as FRONT_CAMERA for the rear camera
0x08       DISPLAY         RW, committed  0x3         [0] draw lanes, [1] draw status marks
0x09       DISPLAY_ACTIVE  RW, committed  see bits    [10:0] active width W_D (1280), [26:16] active height H_D (720)
0x0A       DISPLAY_TOTAL   RW, committed  see bits    [11:0] line length L_D (1650), [27:16] nominal frame lines F_D (750)
0x0B       DISPLAY_DELAY   RW, committed  259875      [19:0] lock delay D in display pixel clocks (3.5 ms)
0x20-0x30  front settings  RW shadow      see below   settings block of the front camera
0x40-0x50  rear settings   RW shadow      see below   settings block of the rear camera
0x80-0x9F  front result    R              0           result block of the front camera
0xA0-0xBF  rear result     R              0           result block of the rear camera
=========  ==============  =============  ==========  ===========================================================================================================================================================================================

Bits not listed read 0 and ignore writes. IRQ_N is low while (IRQ_STATUS & IRQ_ENABLE) is not zero. A soft reset bit holds its domain in reset for as long as it is 1.

The frame count in FRONT_CAMERA and REAR_CAMERA follows the camera's count of VSYNC rising edges while the camera is not flagged lost, and keeps the last value seen before the flag while it is. The sync error bit is set by every sync error the capture reports. It is cleared when the word has been shifted out completely, and a sync error that arrives after the word was fetched stays set for the next read.

Settings block
~~~~~~~~~~~~~~

The offsets count from 0x20 for the front camera and from 0x40 for the rear camera. A read returns the shadow value.

======  ==================  ========================  ===========================================================================
Offset  Name                Reset                     Bits
======  ==================  ========================  ===========================================================================
0       GEOMETRY_ACTIVE     W 1280, H 720             [10:0] active width W, [26:16] active height H
1       GEOMETRY_TOTAL      1650, 750                 [11:0] line length in pixel clocks, [27:16] frame lines
2       POINT_THRESHOLDS    200, 128                  [11:0] MAG_MIN, [23:16] LUMA_MIN
3-11    H11 .. H33          0                         [17:0] signed coefficient, H11 at offset 3 and H33 at offset 11 in row order
12      SHIFTS              0                         [4:0] e1, [12:8] e2
13      Z_WINDOW            -3072, 15360              [15:0] ZMIN signed, [31:16] ZMAX signed
14      PEAK                40                        [17:0] PEAK_THRESHOLD
15      BAND                205, 256                  [15:0] BAND_HALF, [31:16] MATCH_DIST
16      FIT                 8, 2, 16, 11              [3:0] FIT_PASSES, [7:4] WEIGHT_SHIFT, [19:8] FIT_MIN_POINTS, [27:24] CELL_SHIFT
======  ==================  ========================  ===========================================================================

The homography is zero after reset, so S3 is zero, no point is placed and no lane is published until the controller loads a homography and commits it.

Result block
~~~~~~~~~~~~

The offsets count from 0x80 for the front camera and from 0xA0 for the rear camera. The core writes all 32 words of a frame and publishes them together.

=======  =========  =======================================================================================================================================================================================================
Offset   Name       Bits
=======  =========  =======================================================================================================================================================================================================
0        FRAME      [15:0] frame count, [16] settings tag
1        FLAGS      [0] LOST, [1] SYNC_ERROR, [2] DROPPED, [3] DENSE, [4] OUT_RANGE, [5] SATURATED
2        LATENCY    core cycles from the frame-end event to publication, 0 for a lost frame
3        POINTS     points read from the FIFO in the frame
4        DROPPED    points dropped at the FIFO, from the end-of-frame marker
5        VOTES      in-range votes
6        OUT_RANGE  out-of-range votes
7        SATURATED  votes that found their bin at 262,143
8 + 5i   STATUS     lane i: [0] valid, [1] matched, [2] refined, [4:3] matched lane slot, [10:5] offset bin, [14:11] curvature bin, [19:15] heading bin, [30:20] fit points n of the last successful pass, 0 if not refined
9 + 5i   VOTES      lane i: [17:0] votes of the candidate
10 + 5i  C0         lane i: 24-bit signed coefficient, sign-extended to 32 bits
11 + 5i  C1         lane i: as C0
12 + 5i  C2         lane i: as C0
28       PLACED     points placed (passed the projection and the Z window)
29       VOTED      points sent to the vote engine (placed and slope valid)
30, 31   reserved   0
=======  =========  =======================================================================================================================================================================================================

Lanes i = 0 to 3 are in candidate order, and an invalid lane reads all zero. For a LOST frame only FRAME, FLAGS, POINTS and DROPPED carry information and every lane word is zero. Until the first publication after a reset of the result crossing, STATUS shows the result as not valid and every word of the block reads 0.

Settings and commit
-------------------

Each camera has a shadow of its settings block in the host domain and two committed sets behind it. Writes go to the shadow only. A commit copies the shadow into the set that the current tag does not name, and the tag (set_tag, one bit) toggles one host cycle after the copy. The camera geometry and point thresholds sent to the capture change in the same cycle as the copy, so they are stable before the tag changes. The capture takes the tag and these values at its next VSYNC, writes the tag into the start-of-frame marker, and the core uses the set that the marker names for the whole frame.

A commit is carried out when all of these hold:

- The previous commit of that camera is complete. This is the case once a result carrying the current tag has been published (a lost frame counts), and for as long as the camera is flagged lost.
- CS_N is high, so the copy never falls inside a burst.

A commit carried out only because the camera was flagged lost is not completed by the first LOST result that carries its tag. The frame that was open when the camera stopped can carry the same tag from two commits earlier, and it is published as LOST after the camera returns. A second LOST result or any result that is not LOST completes the commit.

Until then the commit is pending and its COMMIT_BUSY bit in STATUS reads 1. A commit written while one is pending merges with it, and the copy takes the shadow as it is when the commit is carried out. After a host reset both sets hold the reset values, the tag is 0 and no commit is pending.

The display settings (DISPLAY, DISPLAY_ACTIVE, DISPLAY_TOTAL and DISPLAY_DELAY) have no sets. A display commit copies them to the display unit and toggles disp_tag one host cycle later, and the display applies them at its next frame start. The ranges the display needs are in the specification's Display section. A further display commit is held pending for 8 host cycles after the toggle, so the display has time to take the values of the first.

Results
-------

Each camera has a triple buffer of three result banks in its own dual-clock RAM (one EBR, written in the core clock and read in the host clock). Two RAMs are used rather than one because the two core channels can write in the same core cycle and the RAM has a single write port.

The core writes a free bank while res_ready is high and then pulses res_publish. The crossing passes the bank index to the host through a toggle handshake. The host makes that bank the latest, sets the result valid bit in STATUS and the published bit in IRQ_STATUS, and answers with the bank it holds frozen for a read. The core side then picks the lowest bank that is neither the latest nor the frozen one and raises res_ready again, at most about 0.25 us after res_publish.

At CS_N falling the host freezes the latest bank of each camera for the whole burst. The only bank the host can freeze afterwards is the latest one, so the bank the core writes is never read. A burst therefore never mixes two frames, and a reader never delays a publication.

The crossing of each camera is one reset unit. A core reset or a host reset resets both halves, each reset being synchronised into the other clock, and every toggle synchroniser in the crossing is reset with them. While either half is in reset, res_ready is low and core writes are ignored. After the reset the result reads as not valid until the next publication.

Camera monitor
--------------

The monitor of each camera watches three signals from the capture, each passed through a two-flop synchroniser: a clock toggle that changes every 16 pixel clocks, a start-of-frame toggle and the Gray-coded frame count. The camera is flagged lost in either case:

- The clock toggle shows no change for 64 host cycles (2.37 us).
- No start-of-frame arrives within the frame timeout.

The frame timeout uses the committed line length L and frame lines F. The host clock is exactly 4/11 of the 74.25 MHz pixel clock, so each host cycle adds 11 quarter pixel clocks to a line counter. The flag is set after

    N = ceil(4 L (F + floor(F / 2)) / 11)

host cycles without a start-of-frame. For 720p60 this is N = 675,000 host cycles, or 25.0 ms, which is 1.5 frame periods. A healthy camera whose frame period drifts by 100 ppm is never flagged, and a camera that stops sending frames is flagged 1.5 frame periods after its last start-of-frame, which is within two frames of the failure.

The flag clears at the next start-of-frame. It goes to the capture of that camera (lost_flag), to STATUS and FRONT_CAMERA or REAR_CAMERA, and its rising edge sets the lost bit in IRQ_STATUS.

While the controller holds a camera in soft reset, the monitor of that camera is held as well. Its timers stay at zero and no event is taken, because the capture stops its clock toggle and returns its toggles to zero during the reset. A loss flag that is already set stays until the next start-of-frame. The same masking covers the first three host cycles after a host reset.

Resets
------

RESET_N resets every domain, and it is the only reset of the host domain. The CONTROL soft reset bits hold the front camera, rear camera, core and display domains in reset while they are 1. The clock and reset unit applies them at once and releases each through the synchroniser of its domain. The camera RESET_N pins follow CONTROL bits 8 and 9, which are 1 after reset.

Where requests meet
-------------------

=========================================================  ===============================================================================================================================================================================
Case                                                       Outcome
=========================================================  ===============================================================================================================================================================================
A burst reads a result block while a result is published   The burst keeps the bank frozen at its CS_N falling edge to the end. STATUS and IRQ_STATUS show the publication at once, and the next burst reads the new result.
A publication in the host cycle of CS_N falling            The burst freezes the older bank.
A commit against the camera's VSYNC                        The copy and the camera values change one host cycle before the tag. A VSYNC that the capture sees before the tag change starts a frame with the old set, and the new set starts at the following VSYNC.
A commit while a commit is pending                         The two merge into one commit, which copies the shadow as it is when it is carried out.
A settings write while a commit is pending                 The write goes to the shadow. The pending commit is carried out between bursts, so it copies either all or none of the words written in one burst.
A commit in a burst that goes on writing settings          The copy waits for CS_N high, so it includes the words written later in the same burst.
A commit while the camera is flagged lost                  The commit is carried out between bursts without waiting for a publication. The first LOST result with its tag does not complete it.
A soft reset written to CONTROL during traffic             The domain enters reset when the last bit of the CONTROL word is received. Host registers and SPI transfers are not affected. A core reset makes both results invalid at once, so later words of the same burst read 0.
A write-1-to-clear of IRQ_STATUS and a new event           A new event on the same bit in the same host cycle wins, and the bit stays 1.
A read of a result block during a core reset               STATUS shows the result as not valid and every word reads 0, until the first publication after the reset.
A publication while the host half is in reset              The publication is dropped and the core side restarts with the reset of the crossing.
Reads of FRONT_CAMERA and a sync error                     A sync error after the word was fetched survives the clear on read.
=========================================================  ===============================================================================================================================================================================

Status LEDs
-----------

===  ====================================
LED  Lit (1) when
===  ====================================
0    both PLLs are locked
1    the front camera is not flagged lost
2    the rear camera is not flagged lost
===  ====================================

Host unit connections
---------------------

The settings outputs are host-domain flops. The committed sets change only while no frame uses them, so the core reads them without synchronisers. The capture synchronises set_tag and takes it with the geometry and thresholds at a VSYNC where the synchronised tag differs from the one it holds. It must also take them at the first VSYNC after its own reset and at the first VSYNC after a rising edge of lost_flag, because commits made while the camera is lost can toggle the tag back to the value the capture holds.

=====================================================  =========  ===================================================================
Signal (per camera, prefix front\_ or rear\_)          Direction  Description
=====================================================  =========  ===================================================================
set_active_width, set_active_height                    out        committed W and H, 11 bits each
set_line_length, set_frame_lines                       out        committed line length and frame lines, 12 bits each
set_mag_min, set_luma_min                              out        committed MAG_MIN (12 bits) and LUMA_MIN (8 bits)
set_tag                                                out        tag of the latest commit
lost_flag                                              out        camera flagged lost
mon_clock_toggle                                       in         toggles every 16 pixel clocks while the capture is out of reset
mon_sof_toggle                                         in         toggles at every start-of-frame marker
mon_frame_count_gray                                   in         frame count, Gray coded, 16 bits
mon_sync_error_toggle                                  in         toggles at every sync error
set0\_*, set1\_*                                       out        homography (162 bits, H11 in bits 17:0), e1, e2, zmin, zmax, peak_threshold, band_half, match_dist, fit_passes, weight_shift, fit_min_points, cell_shift
res_ready                                              out        a free bank is ready for the core to write (core clock)
res_we, res_addr, res_wdata                            in         write of one result word (core clock)
res_publish, res_tag, res_lost                         in         publication strobe with the settings tag and the LOST flag of the frame (core clock)
=====================================================  =========  ===================================================================

The display receives disp_draw_lanes, disp_draw_status, disp_active_width, disp_active_height, disp_line_length, disp_frame_lines and disp_delay, which change one host cycle before disp_tag toggles and then stay stable for at least 8 host cycles (296 ns), so the display must take them within that time of seeing the toggle. The soft reset levels (soft_rst_front, soft_rst_rear, soft_rst_core, soft_rst_disp) and the camera reset levels come from CONTROL flops in the host domain.

Ports
-----

The table lists every port of ``ldw_top`` with the pin and bank of the pin plan (``constraints/pin_plan.csv``, checked against the LPF in CI) and its I/O standard. The camera banks run at 1.8 V and the others at 3.3 V. Camera inputs are captured in the I/O registers on their own pixel clock, and the display and host outputs leave from I/O registers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 6 10 8 38

   * - Port
     - Pin
     - Bank
     - I/O standard
     - Direction
     - Function
   * - front_pclk
     - F2
     - 7
     - LVCMOS18
     - input
     - front camera pixel clock, 74.25 MHz
   * - front_vsync
     - G3
     - 7
     - LVCMOS18
     - input
     - front camera frame sync, active high
   * - front_hsync
     - F3
     - 7
     - LVCMOS18
     - input
     - front camera line sync, active high
   * - front_de
     - E2
     - 7
     - LVCMOS18
     - input
     - front camera data enable, active high
   * - front_d[15:0]
     - H4, G5, H5, H3, C1, D1, D2, E1, A2, B1, B2, C2, F4, E3, E5, F5 (bit 0 first)
     - 7
     - LVCMOS18
     - input
     - front camera pixel bit, D[15:8] luma, D[7:0] chroma
   * - front_reset_n
     - E4
     - 7
     - LVCMOS18
     - output
     - front camera camera reset, low holds the sensor in reset (CONTROL bit)
   * - rear_pclk
     - H2
     - 6
     - LVCMOS18
     - input
     - rear camera pixel clock, 74.25 MHz
   * - rear_vsync
     - G2
     - 6
     - LVCMOS18
     - input
     - rear camera frame sync, active high
   * - rear_hsync
     - F1
     - 6
     - LVCMOS18
     - input
     - rear camera line sync, active high
   * - rear_de
     - G1
     - 6
     - LVCMOS18
     - input
     - rear camera data enable, active high
   * - rear_d[15:0]
     - J4, J5, J3, K3, K2, J1, H1, K1, K4, K5, L4, L5, M5, M4, N5, N4 (bit 0 first)
     - 6
     - LVCMOS18
     - input
     - rear camera pixel bit, D[15:8] luma, D[7:0] chroma
   * - rear_reset_n
     - P5
     - 6
     - LVCMOS18
     - output
     - rear camera camera reset, low holds the sensor in reset (CONTROL bit)
   * - disp_pclk
     - L20
     - 3
     - LVCMOS33
     - output
     - display pixel clock, 74.25 MHz, forwarded through an output DDR cell
   * - disp_de
     - M20
     - 3
     - LVCMOS33
     - output
     - display data enable
   * - disp_hsync
     - L19
     - 3
     - LVCMOS33
     - output
     - display line sync, active high
   * - disp_vsync
     - M19
     - 3
     - LVCMOS33
     - output
     - display frame sync, active high
   * - disp_b[7:0]
     - L16, L17, L18, M18, N16, M17, N18, P17 (bit 0 first)
     - 3
     - LVCMOS33
     - output
     - display blue
   * - disp_r[7:0]
     - J19, K19, J20, K20, G19, H20, J18, K18 (bit 0 first)
     - 2
     - LVCMOS33
     - output
     - display red
   * - disp_g[7:0]
     - E20, F19, F20, G20, C20, D19, D20, E19 (bit 0 first)
     - 2
     - LVCMOS33
     - output
     - display green
   * - clk_ref
     - B12
     - 1
     - LVCMOS33
     - input
     - 27 MHz board reference
   * - spi_sck
     - D12
     - 1
     - LVCMOS33
     - input
     - SPI clock, mode 0, up to 5 MHz
   * - spi_cs_n
     - E12
     - 1
     - LVCMOS33
     - input
     - SPI chip select, active low
   * - spi_mosi
     - A12
     - 1
     - LVCMOS33
     - input
     - SPI data in
   * - spi_miso
     - A13
     - 1
     - LVCMOS33
     - output
     - SPI data out, launched from the detected SCK rising edge
   * - irq_n
     - B13
     - 1
     - LVCMOS33
     - output
     - interrupt, active low
   * - host_reset_n
     - C13
     - 1
     - LVCMOS33
     - input
     - RESET_N, resets every domain
   * - led[2:0]
     - D13, E13, A14 (bit 0 first)
     - 1
     - LVCMOS33
     - output
     - status LED, lit at 1

