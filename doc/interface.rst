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

A write takes effect when the last bit of its word is received, except for the release of a soft reset (see Resets). A read word is sampled when it is fetched, which is one word ahead of its transfer. The first word of a read is fetched at the end of the address byte, and each later word when the word before it starts to shift out. A burst that stops early leaves its last fetched word unsent, and that word has no side effect.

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

=====================================  ==========
Master requirement                     Value
=====================================  ==========
SCK period                             200 ns min
SCK high time, SCK low time            80 ns min
CS_N falling to first SCK rising edge  100 ns min
Last SCK falling edge to CS_N rising   100 ns min
CS_N high between bursts               200 ns min
=====================================  ==========

SCK, CS_N and MOSI each reach the first flop of a two-flop synchroniser in the fabric through their input buffer and general routing. MISO leaves from a launch flop in the fabric and then the I/O output register, both on clk_host. The budget is therefore a count of host cycles plus the delays between the pins and these flops. Figures marked A are assumptions until the board and the master are known, and we take them equal at both speed grades.

=========================================================  ===============
Parameter                                                  Value
=========================================================  ===============
clk_host period (27 MHz)                                   37.037 ns
SCK, CS_N, MOSI or MISO on the board (A)                   0.5 to 1.0 ns
Routing from an input buffer to its synchroniser flop (A)  0.5 to 4.0 ns
clk_host skew between any two host registers (A)           -0.3 to +0.3 ns
Master setup time for MISO (A)                             10 ns
Master hold time for MISO (A)                              5 ns
Master clock-to-output time for MOSI (A)                   10 ns
Master skew between SCK and MOSI (A)                       5 ns
=========================================================  ===============

The routing range covers the routed delays from the three input PIOs to their synchroniser flops in the release 1.2 routes, 1.14 to 3.35 ns on the four seeds at speed 8 and 0.90 to 3.12 ns on the four seeds at speed 7, the largest MOSI on seed 3 at speed 8. Those of the Release 1.0 routes were 1.13 to 2.07 ns at speed 8 and 1.52 to 2.46 ns on seed 2 at speed 7, inside the range of 1.0 to 3.0 ns assumed until then. Placement moves these flops from one route to the next, so the range is an assumption. The SPI pins row of the crossing list bounds every route at both ends of the range, so a route with an SPI input slower than 4.0 ns or faster than 0.5 ns fails. The lower end is compared with the shortest routed delay at the minimum corner and the upper end with the longest at the maximum corner, as in the release 1.2 figures above. nextpnr gives the clk_host network no delay, so its skew is assumed as for clk_pix.

The device figures are from the Trellis timing database of the LFE5U-85F, cell type PIO with IOTYPE=LVCMOS33 (paths PAD to PADDI and PADDO to PAD), cell type IOLOGIC with MODE=OREG (CLK to IOLDO) and cell type SLOGICB (M0 and M1 against the rising edge of CLK), minimum and maximum corner. ``tools/io_budget.py`` computes every device figure and margin of this budget and of the camera and display budgets from the database of both grades, and ``make check-io-budget`` compares the budget tables of this document with its results. The Change column gives the speed 7 figure less the speed 8 figure.

=====================================  ==============  ==============  ================
Device figure                          Speed 7 (ns)    Speed 8 (ns)    Change (ns)
=====================================  ==============  ==============  ================
Input buffer, LVCMOS33, PAD to PADDI   0.956 to 1.055  0.921 to 0.970  +0.035 to +0.085
Synchroniser flop setup, M to CLK      0.000           0.000           0.000
Synchroniser flop hold, CLK to M       0.269           0.232           +0.037
Output register, CLK to IOLDO          1.109           1.018           +0.091
Output buffer, LVCMOS33, PADDO to PAD  1.903 to 2.433  1.819 to 2.193  +0.084 to +0.240
=====================================  ==============  ==============  ================

The MISO budget is counted from a rising SCK edge at the master to the MISO change that follows it. The first synchroniser flop takes SCK high at the first host edge after SCK arrives, or at an edge up to its hold time earlier when it resolves a change inside its window to the new level. Two host cycles later the launch flop sets MISO, and the I/O output register passes it to the pin one host cycle after that.

==============================================================  =================  =================  =================  =================
Step                                                            Min, speed 7 (ns)  Max, speed 7 (ns)  Min, speed 8 (ns)  Max, speed 8 (ns)
==============================================================  =================  =================  =================  =================
SCK on the board (A)                                            0.500              1.000              0.500              1.000
Input buffer                                                    0.956              1.055              0.921              0.970
Routing to the first synchroniser flop (A)                      0.500              4.000              0.500              4.000
Wait for the capturing host clock edge                          -0.269             37.037             -0.232             37.037
Second synchroniser stage and the launch flop, two host cycles  74.074             74.074             74.074             74.074
I/O output register, one host cycle                             37.037             37.037             37.037             37.037
clk_host skew, I/O register against the synchroniser (A)        -0.300             0.300              -0.300             0.300
Output register, CLK to IOLDO                                   1.109              1.109              1.018              1.018
Output buffer                                                   1.903              2.433              1.819              2.193
MISO on the board (A)                                           0.500              1.000              0.500              1.000
Total                                                           116.010            159.045            115.837            158.629
==============================================================  =================  =================  =================  =================

==================================================  ============  ============  ===========
Margin                                              Speed 7 (ns)  Speed 8 (ns)  Change (ns)
==================================================  ============  ============  ===========
MISO setup at the master                            30.955        31.371        -0.416
MISO hold at the master                             111.010       110.837       +0.173
MOSI setup at its synchroniser flop                 60.332        60.419        -0.087
MOSI hold at its synchroniser flop                  33.295        33.382        -0.087
SCK level sampled cleanly once                      42.694        42.731        -0.037
CS_N high level sampled cleanly once                162.694       162.731       -0.037
CS_N falling seen before the first SCK rising edge  58.295        58.382        -0.087
Last SCK rising edge seen before CS_N rising        138.295       138.382       -0.087
==================================================  ============  ============  ===========

The MISO setup margin is the SCK period less the latest total and the master setup time, and the MISO hold margin is the earliest total less the master hold time. MOSI changes at the master after each falling SCK edge and is taken at the host edge that first sees SCK high. Its setup margin is the SCK low time less the master clock-to-output time and skew, the spread of two pin paths (board, input buffer and routing), the clk_host skew and the setup and hold times of the synchroniser flop. Its hold margin is the SCK high time less the master skew, one host period, the same spread and skew, and the setup and hold times.

A level is sampled cleanly at least once when it lasts one host period plus the setup and hold times. CS_N and SCK edges keep their order through the synchronisers when they reach their flops further apart than that. The two order margins are therefore the separation at the master, less the spread of the pin paths, the clk_host skew, one host period and the setup and hold times. For the first SCK edge the separation is the CS_N falling figure of the master table, and for the last one it is the SCK high time plus the CS_N rising figure.

Every device figure except the synchroniser setup time is slower at speed 7, and all margins stay positive. The MISO setup margin falls the most, because the maximum of the output buffer grows the most, and it is the smallest SPI margin at both grades. The MISO hold margin grows, since the same delays lengthen the earliest path. The I/O output register costs one host cycle of the MISO setup margin.

The smoke testbench sweeps the SCK phase against the host clock in 1 ns steps and measures a MISO setup of 43.9 ns at the master (33.9 ns over the 10 ns setup), with the board and output delays set to 1 ns for SCK and 7 ns for MISO.

The open items are:

- The board and the master are not known, so every figure marked A must be replaced and the margins recomputed.
- The routing range is held by the crossing check on every route, at both ends. A route outside it fails, and the range would then have to be widened and the margins recomputed. The release 1.2 routes went beyond the range of 1.0 to 3.0 ns assumed before them at both ends (0.90 and 3.35 ns), which the wider range now covers.

Camera input timing
-------------------

Every camera input (D[15:0], HSYNC, VSYNC and DE) is sampled in an IDDRX1F I/O cell at both edges of that camera's own PCLK, with no input delay cell. PCLK enters on a primary clock pin (PCLKT7_0 for the front camera, PCLKT6_0 for the rear) and reaches the IDDRX1F cells over the primary clock network. A data bit passes only its input buffer and the dedicated connection from the PIO to its IDDRX1F. Both paths start at the pins, so the budget depends on the sensor's output timing, on the PCLK duty cycle and on how much longer the clock path is than the data path.

IO_EDGES bit 0 (front) or 1 (rear) picks the samples that the capture uses (I/O edges). At the rising setting (bit at 0, the reset value) the capture takes the samples of the rising edge, for a sensor that launches its outputs at the falling edge. At the falling setting (bit at 1) it takes those of the falling edge, for a sensor that launches at the rising edge. Either way a bit is launched one PCLK phase before it is captured, so the duty cycle decides how much of the period each margin can use.

The budget is counted from the capturing PCLK edge at the FPGA pin. Figures marked A are assumptions until the sensor and the board are known, and we take them equal at both speed grades. The network delay is known for neither grade, so its range is taken wide enough for both until the data sheet gives it.

=====================================================  =================
Parameter                                              Value
=====================================================  =================
PCLK period (74.25 MHz)                                13.468 ns
PCLK duty cycle from the sensor (A)                    45 to 55 %
PCLK high or low time                                  6.061 to 7.407 ns
Sensor clock-to-output from the launch edge (A)        0.0 to 4.0 ns
Board skew of any data line against PCLK (A)           -0.5 to +0.5 ns
Primary clock network, PCLK buffer to the IDDRX1F (A)  1.0 to 3.0 ns
=====================================================  =================

The device figures are from the Trellis timing database of the LFE5U-85F, cell type PIO with IOTYPE=LVCMOS18 (path PAD to PADDI, minimum and maximum corner) and cell type IOLOGIC with MODE=IDDRX1F (DI against the rising edge of CLK, and the least width of each CLK phase). The database gives no setup or hold of the IDDRX1F against the falling edge of CLK, so we take those of the rising edge for it. The database has no delay for the primary clock network, and nextpnr 0.11 gives global nets none either, so no tool times these inputs and the network delay above is an assumption. The connection from PADDI to the IDDRX1F is dedicated and has no routing delay in the database.

=============================================  ==============  ==============  ================
Device figure                                  Speed 7 (ns)    Speed 8 (ns)    Change (ns)
=============================================  ==============  ==============  ================
Input buffer, LVCMOS18, PAD to PADDI           1.228 to 1.352  1.145 to 1.237  +0.083 to +0.115
IDDRX1F setup, DI to the rising CLK edge       0.353           0.305           +0.048
IDDRX1F hold, rising CLK edge to DI            0.215           0.197           +0.018
IDDRX1F setup, DI to the falling CLK edge (A)  0.353           0.305           +0.048
IDDRX1F hold, falling CLK edge to DI (A)       0.215           0.197           +0.018
IDDRX1F CLK high or low time, minimum          2.000           2.000           0.000
=============================================  ==============  ==============  ================

A bit changes at the FPGA pin within the sensor's output time and the board skew after its launching edge. For a sensor at its own setting, the launching edge comes one PCLK phase before the capturing edge (the low time at the rising setting, the high time at the falling setting), and the next one a phase after it. The PCLK buffer and the data buffer have the same range, so only the spread of that range counts against the margins. The Rising columns give a falling-edge sensor at the rising setting, and the Falling columns a rising-edge sensor at the falling setting:

===========================================================  ====================  ====================  =====================  =====================
Step                                                         Rising, speed 7 (ns)  Rising, speed 8 (ns)  Falling, speed 7 (ns)  Falling, speed 8 (ns)
===========================================================  ====================  ====================  =====================  =====================
Latest launching edge at the pin                             -6.061                -6.061                -6.061                 -6.061
Latest data change at the pin                                -1.561                -1.561                -1.561                 -1.561
Data input buffer, maximum                                   1.352                 1.237                 1.352                  1.237
Latest data change at the IDDRX1F                            -0.209                -0.324                -0.209                 -0.324
Earliest capturing edge at the IDDRX1F (buffer and network)  2.228                 2.145                 2.228                  2.145
Setup                                                        0.353                 0.305                 0.353                  0.305
Setup margin                                                 2.084                 2.164                 2.084                  2.164
Earliest next launching edge at the pin                      6.061                 6.061                 6.061                  6.061
Earliest next data change at the pin                         5.561                 5.561                 5.561                  5.561
Data input buffer, minimum                                   1.228                 1.145                 1.228                  1.145
Earliest next data change at the IDDRX1F                     6.789                 6.706                 6.789                  6.706
Latest capturing edge at the IDDRX1F                         4.352                 4.237                 4.352                  4.237
Hold                                                         0.215                 0.197                 0.215                  0.197
Hold margin                                                  2.222                 2.272                 2.222                  2.272
Clock pulse width margin                                     4.061                 4.061                 4.061                  4.061
===========================================================  ====================  ====================  =====================  =====================

The two settings give the same margins, because the assumed duty cycle is centred on half a period and the falling-edge setup and hold are taken equal to the rising ones. Every margin is positive at both grades, and the setup margin at speed 7 is the smallest. At speed 7 the input buffer and the IDDRX1F setup and hold times are slower by the amounts in the Change column of the device figures. The buffer's spread grows and costs both margins, and the setup margin also loses the larger growth of the setup time, so it falls more and stays the smaller one. Each margin falls by 1 ns for every further nanosecond of sensor clock-to-output spread, board skew or network spread, and by a hundredth of the period for every percent by which the shorter PCLK phase falls below 45 %. The shorter phase also keeps well clear of the least phase width of the IDDRX1F, as the clock pulse width margin shows.

A sensor at the wrong setting launches at the very edge that captures, so each sample takes the bit of the period before. The duty cycle then drops out, and a rising-edge sensor at the rising setting (Rising columns) and a falling-edge sensor at the falling setting (Falling columns) give the same figures:

===========================================  ====================  ====================  =====================  =====================
Sensor at the wrong setting                  Rising, speed 7 (ns)  Rising, speed 8 (ns)  Falling, speed 7 (ns)  Falling, speed 8 (ns)
===========================================  ====================  ====================  =====================  =====================
Latest data change at the pin                4.500                 4.500                 4.500                  4.500
Latest data change at the IDDRX1F            5.852                 5.737                 5.852                  5.737
Earliest next capturing edge at the IDDRX1F  15.696                15.613                15.696                 15.613
Setup margin                                 9.491                 9.571                 9.491                  9.571
Earliest data change at the pin              -0.500                -0.500                -0.500                 -0.500
Earliest data change at the IDDRX1F          0.728                 0.645                 0.728                  0.645
Latest capturing edge at the IDDRX1F         4.352                 4.237                 4.352                  4.237
Hold margin                                  -3.839                -3.789                -3.839                 -3.789
===========================================  ====================  ====================  =====================  =====================

The hold margin is negative by several nanoseconds at both grades, while the setup margin has most of a period to spare, so the setting must match the sensor's launch edge. The capture changes to a new setting at a VSYNC rising edge (I/O edges).

The open items are:

- The sensor's output timing, its launch edge, the PCLK duty cycle and the board skew are not known, so every figure marked A must be replaced and the margins recomputed.
- The primary clock network delay must be taken from the device data sheet for both speed grades or measured, because no tool in the flow times it.
- The setup and hold of the IDDRX1F against the falling edge of CLK must be confirmed from the device data sheet, because the database gives them against the rising edge only.

Display output timing
---------------------

DE, HSYNC, VSYNC and the 24 colour bits leave from the PIO output registers (OFS1P3DX) at the rising edge of clk_pix. disp_pclk is clk_pix forwarded through an ODDRX1F, which drives D0 in the half period after the rising edge of its clock and D1 in the half period after the falling edge. IO_EDGES bit 2 sets D0 and D1 (I/O edges):

- With bit 2 at 0 (the reset value), D0 = 0 and D1 = 1. disp_pclk falls when clk_pix rises and rises at mid-period, half a period after the data was launched, for a serializer that samples at the rising edge of its clock.
- With bit 2 at 1, D0 = 1 and D1 = 0. disp_pclk rises with clk_pix and falls at mid-period, for a serializer that samples at the falling edge.

All 28 outputs are LVCMOS33 on the right edge (banks 2 and 3), and every path starts at an I/O cell clocked by clk_pix, so the budget depends only on the I/O cell and buffer delays, the clk_pix edges at those cells and the board.

The budget is counted from the rising edge of clk_pix at the ODDRX1F of disp_pclk. Figures marked A are assumptions until the serializer and the board are known. They are the same at both speed grades.

==================================================================  ===============
Parameter                                                           Value
==================================================================  ===============
clk_pix period (74.25 MHz)                                          13.468 ns
Falling edge of clk_pix from mid-period, duty cycle and jitter (A)  -0.2 to +0.2 ns
clk_pix skew between the disp_pclk cell and any data register (A)   -0.3 to +0.3 ns
Board skew of any data line against disp_pclk (A)                   -0.3 to +0.3 ns
Serializer input setup time (A)                                     1.5 ns
Serializer input hold time (A)                                      1.5 ns
==================================================================  ===============

The serializer figures are those of a typical HDMI or DVI transmitter with a 24-bit single-edge input at 74.25 MHz, and we take them equal for either sampling edge. The device figures are from the Trellis timing database of the LFE5U-85F, cell type IOLOGIC with MODE=OREG and with MODE=ODDRX1F (path CLK to IOLDO) and cell type PIO with IOTYPE=LVCMOS33 (path PADDO to PAD), minimum and maximum corner. The ODDRX1F has one delay range for both transitions of its output. The connection from IOLDO to PADDO is dedicated and has no delay in the database. The database gives one range for the output buffer of every pin and no skew between pins, so we let the clock buffer and a data buffer take any two values of that range, and its whole spread counts against each margin.

=====================================  ==============  ==============  ================
Device figure                          Speed 7 (ns)    Speed 8 (ns)    Change (ns)
=====================================  ==============  ==============  ================
Output register, CLK to IOLDO          1.109           1.018           +0.091
ODDRX1F, CLK to IOLDO                  0.861 to 0.865  0.739 to 0.743  +0.122
Output buffer, LVCMOS33, PADDO to PAD  1.903 to 2.433  1.819 to 2.193  +0.084 to +0.240
=====================================  ==============  ==============  ================

A data bit changes at its pin between the earliest and the latest sum of clock skew, output register and buffer after the launching edge. The sampling edge of disp_pclk reaches its pin half a period later plus the falling-edge error, the ODDRX1F and its buffer. That edge is the rise of disp_pclk with bit 2 at 0 and its fall with bit 2 at 1, so a serializer at its own setting sees the same figures at either:

====================================  ========================  ========================  ========================  ========================
Step                                  Bit 2 at 0, speed 7 (ns)  Bit 2 at 0, speed 8 (ns)  Bit 2 at 1, speed 7 (ns)  Bit 2 at 1, speed 8 (ns)
====================================  ========================  ========================  ========================  ========================
Earliest data change at the pin       2.712                     2.537                     2.712                     2.537
Latest data change at the pin         3.842                     3.511                     3.842                     3.511
Earliest sampling edge at the pin     9.298                     9.092                     9.298                     9.092
Latest sampling edge at the pin       10.232                    9.870                     10.232                    9.870
Board skew                            0.300                     0.300                     0.300                     0.300
Setup                                 1.500                     1.500                     1.500                     1.500
Setup margin                          3.656                     3.781                     3.656                     3.781
Earliest next data change at the pin  16.180                    16.005                    16.180                    16.005
Hold                                  1.500                     1.500                     1.500                     1.500
Hold margin                           4.148                     4.335                     4.148                     4.335
====================================  ========================  ========================  ========================  ========================

The setup margin is the earliest sampling edge less the latest data change, the board skew and the setup time. The hold margin is the earliest next data change less the latest sampling edge, the board skew and the hold time. Both margins are positive at speed 7 and within 0.6 ns of each other, so the window needs no delay cell. The setup margin is the smaller one at both grades, because the output register is slower than the ODDRX1F. At speed 7 the maximum of the output buffer grows the most of the device figures, so the spread of the buffer widens and costs both margins. The ODDRX1F slows more than the output register, which takes a little more from the hold margin than from the setup margin, so the two margins draw closer. Each margin falls by 1 ns for every further nanosecond of board skew, serializer setup or hold, or clock skew.

At the wrong setting disp_pclk enters the serializer's sampling level when clk_pix rises, so the sampling edge leaves together with the data launch. A falling-edge serializer with bit 2 at 0 and a rising-edge serializer with bit 2 at 1 see the same figures, and the hold margin is negative at both grades:

==============================================  ========================  ========================  ========================  ========================
Serializer at the wrong setting                 Bit 2 at 0, speed 7 (ns)  Bit 2 at 0, speed 8 (ns)  Bit 2 at 1, speed 7 (ns)  Bit 2 at 1, speed 8 (ns)
==============================================  ========================  ========================  ========================  ========================
Earliest data change against the sampling edge  -0.586                    -0.399                    -0.586                    -0.399
Latest data change against the sampling edge    1.078                     0.953                     1.078                     0.953
Setup margin                                    10.590                    10.715                    10.590                    10.715
Hold margin                                     -2.386                    -2.199                    -2.386                    -2.199
==============================================  ========================  ========================  ========================  ========================

The serializer's sampling edge therefore decides bit 2.

While the display domain is in reset (RESET_N, the pixel PLL out of lock or the display soft reset), the ODDRX1F is held in reset, disp_pclk stays low at either setting and the other display outputs are 0. A serializer that needs a running clock sees it stop for the length of the reset.

The open items are:

- The serializer, its sampling edge, its setup and hold times and the board skew are not known, so every figure marked A must be replaced and the margins recomputed.
- The clk_pix skew between I/O cells and the PLL duty cycle and jitter must be taken from the device data sheet for speed grade 7, because no tool in the flow times the clock network to the I/O cells.

The other outputs need no budget. led[2:0] and the camera resets front_reset_n and rear_reset_n are static levels that change only after a register write or a camera loss, and irq_n is a level that the controller reads in its own time. Each of them leaves an output register on clk_host, so it changes once and cleanly.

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
0x0C       IO_EDGES        RW             0           [0] front capture at the falling PCLK edge, [1] rear capture at the falling PCLK edge, [2] disp_pclk inverted
0x20-0x31  front settings  RW shadow      see below   settings block of the front camera
0x40-0x51  rear settings   RW shadow      see below   settings block of the rear camera
0x80-0x9F  front result    R              0           result block of the front camera
0xA0-0xBF  rear result     R              0           result block of the rear camera
=========  ==============  =============  ==========  ===========================================================================================================================================================================================

Bits not listed read 0 and ignore writes. IRQ_N is low while (IRQ_STATUS & IRQ_ENABLE) is not zero. A soft reset bit holds its domain in reset for as long as it is 1.

The frame count in FRONT_CAMERA and REAR_CAMERA follows the camera's count of VSYNC rising edges while the camera is not flagged lost, and keeps the last value seen before the flag while it is. The sync error bit is set by every sync error the capture reports. It is cleared when the word has been shifted out completely, and a sync error that arrives after the word was fetched stays set for the next read.

The marker lost bit is set when the capture drops a start-of-frame, end-of-frame or abort marker because the point FIFO has no free entry. While the core channel drains the FIFO this cannot happen, since a point is written only while two entries are free, so a set bit means that the core channel stopped reading and not that the road was busy. A lost start-of-frame marker costs that frame its result. A lost end-of-frame or abort marker leaves the frame open until the next start of frame, which ends it as LOST. The capture turns losses into a toggle that changes at most once every 16 pixel clocks, so losses close together merge into one, and the monitor passes the toggle through the synchroniser of the sync error toggle with the same masking during a camera reset. The bit is set within 0.5 us of the loss and is cleared on read like the sync error bit. A camera soft reset leaves it set, RESET_N clears it, and a loss in the last 16 pixel clocks before a camera reset can go unreported. The controller should log each report as a fault of the image. No recovery step is needed, because the core resynchronises at the next start-of-frame marker, but a loss that repeats calls for a core reset.

I/O edges
~~~~~~~~~

IO_EDGES adapts the image to the edges of the camera sensors and of the display serializer. At reset every bit is 0, which gives the behaviour of release 1.2 with one PCLK more of camera input latency.

Each camera input is sampled at both edges of its PCLK in the I/O cell (IDDRX1F). The cell gives the sample of a rising edge and the sample of the falling edge that follows it together, at the next rising edge, so the rising-edge samples reach the capture one PCLK later than from the single-edge input register of release 1.2. Bits 0 and 1 pick the samples that the capture uses. With the bit at 0 the capture takes the samples of the rising edge, which suits a sensor that launches its outputs at the falling edge. With the bit at 1 it takes those of the falling edge, for a sensor that launches at the rising edge.

The bit reaches the camera's pixel clock through a two-stage synchroniser, which is not reset, and the capture takes it at every VSYNC rising edge. The selection is 0 while the capture is in reset and until its first VSYNC rising edge, which it finds on the rising-edge samples. VSYNC is high for several lines, so that edge is found at either setting, but on the samples of the wrong edge it can come one PCLK early or late against HSYNC. A frame therefore never changes edges part way, and a change of the bit takes effect at the first VSYNC rising edge that the capture sees at least three PCLK periods after the IO_EDGES flop changes, which itself changes four host cycles after the last SCK rising edge of the write. A change loses no frame and is not a sync error, because the switch moves the sample stream by half a PCLK period inside vertical blanking, and the capture checks neither the HSYNC interval that contains it nor the line count of the frame that begins at that VSYNC. The other checks of that frame (DE clocks per line and active lines) apply as usual. The other camera and the display are not affected. The controller can change the bit at any time, for instance while it tries both edges on an unknown sensor, and should judge a setting by the sync error bit and the results of the frames after the next VSYNC.

Bit 2 inverts disp_pclk for a serializer that samples at the falling edge of its clock (Display output timing). It reaches the display pixel clock through a two-stage synchroniser, which is not reset, and one flop of it drives both data inputs of the output DDR cell, so the clock output changes polarity at one clk_pix edge. While the display is in reset disp_pclk is held low at either setting. A change while the display runs makes one high or low phase of disp_pclk a whole period long and none shorter than half a period, so the serializer misses one sampling edge and the data outputs are not affected. The controller should therefore change bit 2 while the display soft reset bit is 1, or accept one missed pixel.

Settings block
~~~~~~~~~~~~~~

The offsets count from 0x20 for the front camera and from 0x40 for the rear camera. A read returns the shadow value.

======  ==================  ========================  ===========================================================================
Offset  Name                Reset                     Bits
======  ==================  ========================  ===========================================================================
0       GEOMETRY_ACTIVE     W 1280, H 720             [10:0] active width W, [26:16] active height H
1       GEOMETRY_TOTAL      1650, 750                 [11:0] line length in pixel clocks, [27:16] frame lines
2       POINT_THRESHOLDS    200, 128, 0               [11:0] MAG_MIN, [23:16] LUMA_MIN, [24] STRIPE_ALL
3-11    H11 .. H33          0                         [17:0] signed coefficient, H11 at offset 3 and H33 at offset 11 in row order
12      SHIFTS              0                         [4:0] e1, [12:8] e2
13      Z_WINDOW            -3072, 15360              [15:0] ZMIN signed, [31:16] ZMAX signed
14      PEAK                40                        [17:0] PEAK_THRESHOLD
15      BAND                205, 256                  [15:0] BAND_HALF, [31:16] MATCH_DIST
16      FIT                 8, 2, 16, 11, 0           [3:0] FIT_PASSES, [7:4] WEIGHT_SHIFT, [19:8] FIT_MIN_POINTS, [27:24] CELL_SHIFT, [31:28] FOOT_RADIUS
17      STRIPE              0, 0                      [15:0] STRIPE_BASE, [31:16] STRIPE_SLOPE, both unsigned
======  ==================  ========================  ===========================================================================

The homography is zero after reset, so S3 is zero, no point is placed and no lane is published until the controller loads a homography and commits it. The homography must map to a road frame with X = 0 and Z = 0 at the point on the road below that camera (specification, Coordinates and settings). The camera-foot rule depends on it. With the origin on the vehicle axis instead, a camera mounted 0.3 m off the axis sees every reflection 0.3 m from X = 0 at Z = 0, and FOOT never marks one. The STRIPE word is zero after reset, which turns the stripe test of the marking-point rule off.

FOOT_RADIUS is the radius of the camera-foot rule (specification, Fitter) in units of 1/16 m. It is 0 at reset, which turns the rule off, so a controller that does not know STATUS bit 31 reads it as 0 and trusts the same lanes as before. A controller that trusts by the bit must write FOOT_RADIUS in the same commit as its first homography, and 4 (0.25 m) is the value of the accuracy runs. No slot gains trust while FOOT_RADIUS is 0, and the first frame under a set with another FOOT_RADIUS clears the trust of every slot, so a later change of the radius flags the lanes near the foot afresh. The reflections of headlights that the rule is for pass within 0.15 m of the camera's foot, and a larger radius keeps a marking that lies near the foot when it first comes into view untrusted for longer.

ZMIN also places the reach limit of the fit, 16 m beyond it (specification, Fitter). A controller that sets ZMIN nearer than the road seen on the last region row shortens the stretch in which a marking must show a weighted point, and with a Z window shorter than 16 m the limit never applies.

Stripe reach
^^^^^^^^^^^^

The STRIPE word gives the reach R of the stripe test (specification, Marking points) as a straight line over the region rows. It should be about 0.3 m of road at x = 0 on every row, and the controller computes it from the homography it loads. The lateral pixels per metre on row y at x = 0 are

    P(y) = 512 S3^2 / (2^e1 abs(h11 S3 - h31 S1)),   S1 = h12 y + h13,   S3 = h32 y + h33

with P(y) = 0 where S3 <= 0 or the divisor is zero. With y_L = H - 1 - H/2, the last region row, the controller writes

    STRIPE_BASE = round(76.8 P(0)),   STRIPE_SLOPE = round(76.8 (P(y_L) - P(0)) / y_L)

in double precision, rounding halves away from zero and limiting each field to 0 .. 65535 (STRIPE_SLOPE is 0 when y_L is 0). The factor 76.8 is 256 x 0.3 m. A controller that sets STRIPE_ALL writes the reach for its widest marking plus an eighth instead, 57.6 (256 x 0.225 m) for markings up to 0.20 m wide, because bright reflections on a wet road that are narrower than the reach keep their points. With STRIPE_ALL set, an outer edge of a double line is dropped when the line width plus the gap is less than the reach, because the look beyond it ends on the other line, and the lane is then fitted on the two inner edges. The word belongs to the settings block, so it is committed with the homography and a frame never mixes the reach of one homography with another. A controller that leaves the word at zero keeps the luma test alone, and it then loses markings in deep shadow.

Result block
~~~~~~~~~~~~

The offsets count from 0x80 for the front camera and from 0xA0 for the rear camera. The core writes all 32 words of a frame and publishes them together.

=======  =========  =======================================================================================================================================================================================================
Offset   Name       Bits
=======  =========  =======================================================================================================================================================================================================
0        FRAME      [15:0] frame count, [16] settings tag
1        FLAGS      [0] LOST, [1] SYNC_ERROR, [2] DROPPED, [3] DENSE, [4] OUT_RANGE, [5] SATURATED
2        LATENCY    core cycles from the frame's own frame-end event to publication, 0 for a lost frame, 0xFFFFFFFF for an event that the core did not keep (specification, Frame control and results)
3        POINTS     points read from the FIFO in the frame
4        DROPPED    points dropped at the FIFO, from the end-of-frame marker
5        VOTES      in-range votes
6        OUT_RANGE  out-of-range votes
7        SATURATED  votes that found their bin at 262,143
8 + 5i   STATUS     lane i: [0] valid, [1] matched, [2] refined, [4:3] matched lane slot, [10:5] offset bin, [14:11] curvature bin, [19:15] heading bin, [30:20] fit points n of the last successful pass, 0 if not refined, [31] FOOT, refined near the camera's foot in a slot that held no trust
9 + 5i   VOTES      lane i: [17:0] votes of the candidate
10 + 5i  C0         lane i: 24-bit signed coefficient, sign-extended to 32 bits
11 + 5i  C1         lane i: as C0
12 + 5i  C2         lane i: as C0
28       PLACED     points placed (passed the projection and the Z window)
29       VOTED      points sent to the vote engine (placed and slope valid)
30       reserved   0
31       CRC        CRC-32C of words 0 to 30 (Result CRC)
=======  =========  =======================================================================================================================================================================================================

Lanes i = 0 to 3 are in candidate order, and an invalid lane reads all zero. For a LOST frame FRAME, FLAGS (LOST and SYNC_ERROR alone) and POINTS carry information, and every other word but CRC reads zero. Until the first publication after a reset of the result crossing, STATUS shows the result as not valid and every word of the block reads 0, CRC included.

Result CRC
^^^^^^^^^^

CRC lets the controller tell a block that was corrupted between the core and its own memory from a good one. It is the CRC-32C (Castagnoli) of words 0 to 30 as published:

==================  ==============================================
Parameter           Value
==================  ==============================================
Polynomial          0x1EDC6F41 (reflected form 0x82F63B78)
Initial value       0xFFFFFFFF
Input and output    reflected
Final XOR           0xFFFFFFFF
Check value         0xE3069283, the CRC of the ASCII bytes "123456789"
Message             words 0 to 30 in order, each as 4 bytes, least significant byte first
==================  ==============================================

A table-driven CRC-32C routine over the 124 bytes gives CRC, and over all 128 bytes of a good block it gives 0x48674BC7. The bit order within a word needs no care: the reflected CRC takes bit 0 of word 0 first and bit 31 of word 30 last. The core forms CRC while it writes words 0 to 30 to the result bank and writes it as word 31 (specification, Frame-end budget). A LOST frame's block has a CRC like any other.

The controller should read a result block whole in one burst, which the bank freeze keeps to one frame, and judge it in this order:

- A block of zeros is not a result. It is what the block reads before the first publication after a core reset or a reset of the crossing, and STATUS then shows the result as not valid. Its CRC fails, so the controller should read STATUS before it treats a failed CRC as a fault.
- A block whose CRC does not match is corrupt. It is read again, and a second mismatch in a block that STATUS shows as valid is reported as a fault of the link. A block read over several bursts can mix two frames and then fails the check as well.
- Frame counts are compared modulo 2^16, since the count wraps after 65,536 frames (about 18 minutes at 60 frames). A block whose frame count equals that of the last good block is a repeat: no result was published in between, and the controller should read again after the next published interrupt. A frame count that does not change for more than two frame periods while the camera is not flagged lost means that the core has stopped publishing.
- A frame count more than one ahead of the last means that results were missed. The gap counts frames, LOST ones included, so it measures the loss.
- The frame count restarts after RESET_N and after a soft reset of the camera, at 1 for the first frame. The controller should start its comparison afresh at those resets, and take the first block after them as new whatever its count.
- The settings tag names the set that the frame used. After a commit, blocks with the old tag still come from the old settings, and the new set is in use from the first block with the new tag.

CRC covers the transfer from the core to the controller, the result bank and the SPI link. It does not cover the core's computation, which the specification and the scoreboard of the testbenches do.

Lanes to trust
^^^^^^^^^^^^^^

The controller should steer by a lane only when its STATUS has valid, matched and refined set and FOOT clear (bits 0 to 2 and 31, and neither refined nor FOOT is ever set without matched). Such a lane lies near a lane of the previous frame and at least one IRLS pass succeeded on its band, so its coefficients come from a fit whose weighted points reach within 16 m of ZMIN and whose curvature 2 c2 is at most 1/32 per metre, eight times the range of the accumulator (specification, Fitter). An unmatched lane is the centre of its candidate's accumulator bin, which is up to 12.5 cm off at 10 m even when the bin is the right one, and many of these lanes are new peaks from the side lobes of a strong marking, which are gone again by the next frame. A matched lane that is not refined keeps the coefficients that its slot had in the previous result, which are a bin centre or the fit of an earlier frame, and it keeps them for as long as its passes fail and it stays matched. A marking that comes into view away from the camera's foot is therefore trusted from its second frame on.

The rule sets no floor on VOTES or on the fit points n. A near dashed line can have fewer votes and points than a side lobe of a solid line, so a floor that removes stray lanes removes dashed lines first. The fit limits do that work instead: a side lobe refined on its own band sees only the far part of a marking, and a band that crosses a marking over a metre or two gives a curvature far beyond a road, so most of them fail their passes and are published matched but not refined. Note that a bright feature that runs along the road, such as a reflection on a wet road, is refined like a marking, unless STRIPE_ALL removes its points because it is wider than the reach.

FOOT marks such a reflection when it comes from a point light. The reflection of a light runs on the road along a straight line through the camera's foot, and FOOT is set on a refined lane that passes within FOOT_RADIUS of the foot, unless its slot held trust (HELD) in the frame before. A slot gains HELD in the third frame in a row in which its lane was refined outside FOOT_RADIUS both at the foot and at 10 m, and keeps it while the lane stays matched. These events take HELD away:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Effect
   * - LOST result, core reset
     - lane state cleared, lanes and HELD
   * - A frame in which the lane has no candidate (no peak, a peak merged into a stronger one within six offset bins, or a full list of four)
     - that slot dropped with its lane
   * - Camera soft reset or FIFO reset between frames, abort marker between frames (a pixel clock that stopped in the vertical blanking), a skipped frame count
     - HELD of every slot of that camera cleared, lanes kept
   * - First frame under a set with another FOOT_RADIUS
     - HELD of every slot of that camera cleared, lanes kept

After any of them a marking within FOOT_RADIUS of the foot stays flagged until its lane has been refined outside the radius for three frames. A marking that moves under the camera in a lane change keeps its trust when it holds HELD as it comes within the radius, which needs one frame for a new candidate and three refined frames after such an event. With a break later in the move the controller sees FOOT on the marking until the change is over, and a lane change assist should then take the marking from the frames before the break. A reflection is near the foot from its first frame and gains HELD only when a puddle edge bends its lane outside the radius for three frames in a row.

With FOOT_RADIUS at 4 the accuracy runs lost no marking frame to the bit, in the lane changes among them, and flagged the trusted lanes on the reflections of the headlights of a following car (camera-foot rule record under ``runs/``). FOOT does not mark the camera-fixed streaks of the first road set, which run parallel to the lanes. A controller that ignores bit 31 trusts the lanes of release 1.2, while with a non-zero radius the display leaves out every lane with FOOT set.

Settings and commit
-------------------

Each camera has a shadow of its settings block in the host domain and two committed sets behind it. Writes go to the shadow only. A commit copies the shadow into the set that the current tag does not name, and the tag (set_tag, one bit) toggles one host cycle after the copy. Each set holds the camera geometry and point thresholds as well as the core fields. The capture takes the tag at its next VSYNC with the geometry and thresholds of the set that the tag names, writes the tag into the start-of-frame marker, and the core uses the same set for the whole frame.

A commit is carried out when all of these hold:

- The previous commit of that camera is complete. This is the case once a result carrying the current tag has been published (a lost frame counts).
- CS_N is high, so the copy never falls inside a burst.

The rule holds while the camera is flagged lost as well. Frames that were complete in the point FIFO when the camera stopped are still published as results, and until a result with the current tag is out, the set that a commit writes can be one of theirs. A commit written while the camera is lost is carried out after the first result with the current tag, which can be the LOST result of the stopped frame, published when the camera returns.

Until then the commit is pending and its COMMIT_BUSY bit in STATUS reads 1. A commit written while one is pending merges with it, and the copy takes the shadow as it is when the commit is carried out. After a host reset both sets hold the reset values, the tag is 0, no commit is pending, and the first commit is carried out once CS_N is high.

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

The frame timeout uses the line length L and frame lines F of the set that set_tag names. The host clock is exactly 4/11 of the 74.25 MHz pixel clock, so each host cycle adds 11 quarter pixel clocks to a line counter. The flag is set after

    N = ceil(4 L (F + floor(F / 2)) / 11)

host cycles without a start-of-frame. For 720p60 this is N = 675,000 host cycles, or 25.0 ms, which is 1.5 frame periods. A healthy camera whose frame period drifts by 100 ppm is never flagged, and a camera that stops sending frames is flagged 1.5 frame periods after its last start-of-frame, which is within two frames of the failure.

The flag clears at the next start-of-frame. A start-of-frame also restarts the clock timer, because after the clock returns it can arrive before the first clock toggle. It goes to the capture of that camera (lost_flag), to STATUS and FRONT_CAMERA or REAR_CAMERA, and its rising edge sets the lost bit in IRQ_STATUS.

While the controller holds a camera in soft reset, the monitor of that camera is held as well. Its timers stay at zero and no event is taken, because the capture stops its clock toggle and returns its toggles to zero during the reset. A loss flag that is already set stays until the next start-of-frame. The same masking covers the first three host cycles after a host reset.

Resets
------

RESET_N resets every domain, and it is the only reset of the host domain. The CONTROL soft reset bits hold the front camera, rear camera, core and display domains in reset while they are 1. The clock and reset unit applies them at once and releases each through the synchroniser of its domain. The camera RESET_N pins follow CONTROL bits 8 and 9, which are 1 after reset, and change with the write.

A domain leaves reset at the second rising edge of its own clock after its reset input falls. For the host domain that is the second reference clock edge after RESET_N rises. CS_N must be high at that edge. A burst whose CS_N falls in the first host cycle after it, or later, is received whole, because the SPI pin synchronisers leave reset holding CS_N high. That burst reads every register at its reset value, STATUS with the PLL lock as it stands and no result valid, both result blocks as zero and the camera words with the count of VSYNC edges since the release.

A CONTROL write that sets a soft reset bit puts the domain into reset at once. The bit is set at the fourth host clock edge after the SCK rising edge of the word's last bit reaches the pin (two edges in the pin synchroniser, one for the write strobe and one for the CONTROL flop). A bit written 0 while it is 1 is cleared later, four host cycles after the host sees CS_N high at the end of that burst. A bit written 0 while it is 0 does nothing. The count starts only when the burst has ended, and once started it ignores CS_N.

The delay is chosen so that every CS_N falling edge in the first host cycle after the release is legal, whatever the phase of CS_N against the host clock. We count host clock edges from the CS_N rising edge at the pin, edge 1 being the first that samples CS_N high, and T = 37.04 ns:

===============================================  ==========  ===================================
Event                                            Host edge   After CS_N rises (ns)
===============================================  ==========  ===================================
First synchroniser flop samples CS_N high        1           0 to 37.0
bus_idle high, the host sees CS_N high           2           37.0 to 74.1
Soft reset bit cleared                           6           185.2 to 222.2
Core leaves reset (second clk_core edge)                     192.6 to 237.0
Display or camera leaves reset (second edge)                 198.7 to 249.1
First host cycle after the release begins        7           222.2 to 259.3
===============================================  ==========  ===================================

The input buffer adds 1 to 3 ns (A) to every time. A metastable first flop in the CS_N synchroniser adds one host cycle to every row. A reset synchroniser whose first flop misses the recovery time releases one domain clock later, which moves the core release to at most 22.2 ns after edge 6, and the display or camera release to at most 40.4 ns, so the first host cycle after a display or camera release then begins at edge 8. Simulation has none of these effects, so there the first host cycle after a soft reset release always begins at the seventh host edge after CS_N rises.

Because edge 1 comes after CS_N rises, edge 7 comes more than 6T = 222.2 ns after it, and a burst whose CS_N falls in the first host cycle after the release keeps at least 22.2 ns more than the 200 ns minimum. With a count of three the first host cycle would begin at edge 6, which can come 185.2 ns after CS_N rises, and a burst at the start of that cycle would break the minimum.

No count can also keep the earliest CS_N falling edge the master may make (200 ns after CS_N rises) from coming before the release. That edge would have to lie between the release and the next host edge at every phase, and this interval is shorter than one host period while the phase covers a whole one. We keep the master's 200 ns and make the whole first host cycle legal instead. With a count of four, the master's earliest burst can begin at the pins up to 49 ns before a display or camera release. The host sees that CS_N falling edge more than 237 ns after CS_N rose, which is at edge 7 or later, after every domain has left reset. Only a metastable CS_N synchroniser lets the host see it at edge 6, in the cycle the bit is cleared. The outcome is the same as for a later burst (see Where requests meet).

A camera domain whose pixel clock is stopped leaves reset at the second edge of the returning clock, which can be long after the bit is cleared. The first burst after a soft reset sees:

===============  ================================================================================================================================================================================
Reset            First burst after the release
===============  ================================================================================================================================================================================
front or rear    the camera word with frame count 0 until the first VSYNC, which counts 1, and bits 16 to 18 as before the reset. The result of that camera stays valid, and the frame the reset cut is published as LOST.
core             STATUS with no result valid and both result blocks as zero, until the first publication after the reset, which needs a whole camera frame.
display          no change in any register. A display commit in that burst is carried out when its CS_N rises.
===============  ================================================================================================================================================================================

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
A commit while the camera is flagged lost                  The commit follows the rule of any other. It is carried out between bursts when the previous commit is complete, and otherwise after the first result with the current tag.
A camera flagged lost while a commit waits                 The commit keeps waiting for a result with the current tag.
A commit while the camera is held in soft reset            The commit waits for the previous one to complete, which can take until a frame after the release.
A core reset while a commit waits                          The commit stays pending. Publications in flight at the reset are dropped, and the commit is carried out after the first publication with the previous tag that follows the reset.
A COMMIT word with more than one bit set                   The front, rear and display commits are independent, and each is carried out by its own rule.
Display settings written while the display takes them      The writes go to the shadow. The values sent to the display change only when a display commit is carried out, and then stay unchanged for at least 8 host cycles after disp_tag toggles, which is the time the display has to take them.
A display commit while one is pending or being taken       The two merge. The copy is made once CS_N is high and 8 host cycles have passed since disp_tag last toggled, and it takes the shadow as it is then, including words written later in the same burst.
A display commit seen in the last clock of a frame         The display takes the values in the pixel clock in which it sees disp_tag change and applies them at the next frame start. When that clock is the last of a frame, the frame that starts keeps the old values and the new ones apply from the frame after it.
A display commit while the display is in reset             The display takes the committed values as they stand at its release and uses them from its first frame.
A soft reset written to CONTROL during traffic             The domain enters reset when the last bit of the CONTROL word is received. Host registers and SPI transfers are not affected. A core reset makes both results invalid at once, so later words of the same burst read 0.
A soft reset released in a burst that goes on writing      The release is counted from the end of the burst, so the domain leaves reset after the last word. A later CONTROL word in the same burst replaces the earlier one.
A burst that begins before the release                     The bit is still cleared at host edge 6 after the CS_N rising edge, because the count ignores CS_N. The burst fetches or writes its first word at least 3.1 us after its CS_N falls, long after the release, so it sees the outcome given under Resets. For a core reset the result freeze at CS_N falling can come while the host half of the crossing is still in reset. No bank is then frozen, and both result blocks read as zero, as they would after the release.
A write-1-to-clear of IRQ_STATUS and a new event           A new event on the same bit in the same host cycle wins, and the bit stays 1.
A read of a result block during a core reset               STATUS shows the result as not valid and every word reads 0, until the first publication after the reset.
A publication while the host half is in reset              The publication is dropped and the core side restarts with the reset of the crossing.
Reads of FRONT_CAMERA and a sync error or a lost marker    An event after the word was fetched survives the clear on read.
A write to a read-only or unmapped word                    The write is ignored and has no side effect. In particular it does not clear the event bits of FRONT_CAMERA or REAR_CAMERA and does not change a result block.
A burst that runs past address 0xFF                        The address wraps to 0x00 and the burst goes on, each word with the effect it has alone. A write burst that wraps reaches IRQ_STATUS, CONTROL and COMMIT, and a read burst that wraps clears the event bits of each camera word that it sends whole.
A burst in the first host cycle after RESET_N is released  The burst is received whole and reads reset values, as given under Resets. CS_N must be high when the host domain leaves reset.
A burst in the first host cycle after a soft reset         The burst is legal at every phase, because its CS_N falls more than 222 ns after the CONTROL burst. It sees the outcome given under Resets.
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

The settings outputs are host-domain flops. A commit writes only the set that the tag does not name, and the commit rule keeps it off a set that a frame in flight uses, so the core and the capture read the sets without synchronisers. The capture synchronises set_tag and takes it with the geometry, thresholds and stripe reach of the set it names at a VSYNC where the synchronised tag differs from the one it holds. It also takes them at the first VSYNC after its own reset and at the first VSYNC after a rising edge of lost_flag. The tag alone decides which set a frame takes, so a frame never pairs the fields of one set with the tag of the other.

=====================================================  =========  ===================================================================
Signal (per camera, prefix front\_ or rear\_)          Direction  Description
=====================================================  =========  ===================================================================
set0_capture, set1_capture                             out        capture fields of sets 0 and 1, 99 bits each: W (bits 10:0), H (21:11), line length (33:22), frame lines (45:34), MAG_MIN (57:46), LUMA_MIN (65:58), STRIPE_ALL (66), STRIPE_BASE (82:67), STRIPE_SLOPE (98:83)
set_tag                                                out        tag of the latest commit
capture_falling                                        out        IO_EDGES bit 0 or 1, capture at the falling PCLK edge (host domain level)
lost_flag                                              out        camera flagged lost
mon_clock_toggle                                       in         toggles every 16 pixel clocks while the capture is out of reset
mon_sof_toggle                                         in         toggles at every start-of-frame marker
mon_frame_count_gray                                   in         frame count, Gray coded, 16 bits
mon_sync_error_toggle                                  in         toggles at every sync error
mon_marker_lost_toggle                                 in         toggles after a lost frame marker, at most once every 16 pixel clocks
set0\_*, set1\_*                                       out        homography (162 bits, H11 in bits 17:0), e1, e2, zmin, zmax, peak_threshold, band_half, match_dist, fit_passes, weight_shift, fit_min_points, cell_shift
res_ready                                              out        a free bank is ready for the core to write (core clock)
res_we, res_addr, res_wdata                            in         write of one result word (core clock)
res_publish, res_tag, res_lost                         in         publication strobe with the settings tag and the LOST flag of the frame (core clock)
=====================================================  =========  ===================================================================

The level disp_pclk_inverted (IO_EDGES bit 2) goes to the display clock output, and the capture_falling levels go to the camera inputs, each through a synchroniser in the receiving clock. The display receives disp_draw_lanes, disp_draw_status, disp_active_width, disp_active_height, disp_line_length, disp_frame_lines and disp_delay, which change one host cycle before disp_tag toggles and then stay stable for at least 8 host cycles (296 ns), so the display must take them within that time of seeing the toggle. The soft reset levels (soft_rst_front, soft_rst_rear, soft_rst_core, soft_rst_disp) and the camera reset levels come from CONTROL flops in the host domain.

Ports
-----

The table lists every port of ``ldw_top`` with the pin and bank of the pin plan (``constraints/pin_plan.csv``, checked against the LPF in CI) and its I/O standard. The camera banks run at 1.8 V and the others at 3.3 V. Camera inputs are sampled at both edges of their own pixel clock in the I/O cells (IDDRX1F), and the display and host outputs leave from I/O registers.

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

