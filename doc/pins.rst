Pins, clocks and resets
=======================

Pin and bank plan
-----------------

The design uses 80 of the 205 user I/O of the LFE5U-85F in the CABGA381
package. The 1.8 V cameras take the left edge, the front camera in bank 7 and
the rear camera in bank 6. The display serializer takes banks 2 and 3 on the
right edge, and the host, the reference clock and the status LEDs sit in bank 1
on the top edge. Banks 0 and 8 carry no user I/O, and bank 8 is left to
configuration.

Each group starts at an anchor pin and takes the free bonded pins of its bank
in order of distance along the edge, so a group stays contiguous and its syncs
sit next to its clock:

- The camera pixel clocks are on the primary clock pins, front_pclk on
  PCLKT7_0 (F2) and rear_pclk on PCLKT6_0 (H2). VSYNC, HSYNC and DE take the
  other three pins of the same PIO group, and the data bits follow, bit 0
  nearest the clock. The camera reset output ends each group.
- disp_pclk, DE and the syncs take the first PIO group of bank 3. Blue runs
  down bank 3 from there, and red then green run up bank 2, which puts the
  forwarded clock in the middle of the bus.
- clk_ref is on PCLKT1_0 (B12). Its complement pin (C12) is left unused to keep
  switching outputs away from the reference. The SPI pins, host_reset_n and
  irq_n follow to the right, then the LEDs.

The plan is kept in ``constraints/pin_plan.csv``, which ``flow/pin_plan.py``
writes from the Trellis I/O database, and ``constraints/ldw.lpf`` repeats it
as LOCATE and IOBUF lines arranged by clock and interface. Bus pins are listed
from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - I/O standard
     - Direction
   * - front_pclk
     - F2
     - 7
     - LVCMOS18
     - input
   * - front_vsync
     - G3
     - 7
     - LVCMOS18
     - input
   * - front_hsync
     - F3
     - 7
     - LVCMOS18
     - input
   * - front_de
     - E2
     - 7
     - LVCMOS18
     - input
   * - front_d[15:0]
     - H4 G5 H5 H3 C1 D1 D2 E1 A2 B1 B2 C2 F4 E3 E5 F5
     - 7
     - LVCMOS18
     - input
   * - front_reset_n
     - E4
     - 7
     - LVCMOS18
     - output
   * - rear_pclk
     - H2
     - 6
     - LVCMOS18
     - input
   * - rear_vsync
     - G2
     - 6
     - LVCMOS18
     - input
   * - rear_hsync
     - F1
     - 6
     - LVCMOS18
     - input
   * - rear_de
     - G1
     - 6
     - LVCMOS18
     - input
   * - rear_d[15:0]
     - J4 J5 J3 K3 K2 J1 H1 K1 K4 K5 L4 L5 M5 M4 N5 N4
     - 6
     - LVCMOS18
     - input
   * - rear_reset_n
     - P5
     - 6
     - LVCMOS18
     - output
   * - disp_pclk
     - L20
     - 3
     - LVCMOS33
     - output
   * - disp_de
     - M20
     - 3
     - LVCMOS33
     - output
   * - disp_hsync
     - L19
     - 3
     - LVCMOS33
     - output
   * - disp_vsync
     - M19
     - 3
     - LVCMOS33
     - output
   * - disp_b[7:0]
     - L16 L17 L18 M18 N16 M17 N18 P17
     - 3
     - LVCMOS33
     - output
   * - disp_r[7:0]
     - J19 K19 J20 K20 G19 H20 J18 K18
     - 2
     - LVCMOS33
     - output
   * - disp_g[7:0]
     - E20 F19 F20 G20 C20 D19 D20 E19
     - 2
     - LVCMOS33
     - output
   * - clk_ref
     - B12
     - 1
     - LVCMOS33
     - input
   * - spi_sck
     - D12
     - 1
     - LVCMOS33
     - input
   * - spi_cs_n
     - E12
     - 1
     - LVCMOS33
     - input
   * - spi_mosi
     - A12
     - 1
     - LVCMOS33
     - input
   * - spi_miso
     - A13
     - 1
     - LVCMOS33
     - output
   * - irq_n
     - B13
     - 1
     - LVCMOS33
     - output
   * - host_reset_n
     - C13
     - 1
     - LVCMOS33
     - input
   * - led[2:0]
     - D13 E13 A14
     - 1
     - LVCMOS33
     - output

The bank plan (``constraints/bank_plan.csv``) fixes each VCCIO. A bank holds
only the LVCMOS standard of its own VCCIO.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Pins used
     - Use
   * - 0
     - top
     - not set
     - 0 of 27
     - spare
   * - 1
     - top
     - 3.3 V
     - 10 of 33
     - reference clock, host, LEDs
   * - 2
     - right
     - 3.3 V
     - 16 of 34
     - display red and green
   * - 3
     - right
     - 3.3 V
     - 12 of 33
     - display clock, syncs and blue
   * - 6
     - left
     - 1.8 V
     - 21 of 33
     - rear camera
   * - 7
     - left
     - 1.8 V
     - 21 of 32
     - front camera
   * - 8
     - bottom
     - configuration
     - 0 of 13
     - configuration

``tools/check_lpf.py`` compares every LOCATE, IO_TYPE and FREQUENCY of the LPF
with the pin, bank and clock plans and with the Trellis database. It fails on a
pin that is missing from the package, a bank or pin function that differs from
the database, a port with no pin or two pins, two ports on one pin, an I/O
standard that does not match the bank VCCIO, a clock frequency that differs
from the clock plan, and any LPF line it cannot parse. The ports are taken
from the synthesized netlist. ``make check-lpf-selftest`` runs the checker on
the bad LPFs in ``tests/cases/lpf`` and expects each one to fail with its
listed message.

``tools/check_pins_doc.py`` compares the tables of this document, and the port
table of the interface document, with the design. It fails on any of these:

- a port whose pin, bank, I/O standard or direction differs from the LPF, the
  pin plan, the Trellis database or the synthesized netlist, or a port missing
  from a table
- a bank whose edge, VCCIO or pin count differs from the database, the bank
  plan and the LPF
- a clock whose source, frequency, dividers, constraint or global buffer
  differs from the clock plan, the LPF, the EHXPLLL cells or the packed
  netlist, or a clock pin of the netlist on a clock that the table omits
- a reset that is not a two-stage synchroniser on its clock with exactly the
  listed sources, or a reset synchroniser that the table omits
- a table, row or cell that it cannot read

Its ``--selftest`` runs the copies of the documents in ``tests/cases/pins``,
each with one fault, and expects each to fail with its listed message.

I/O registers
-------------

Camera VSYNC, HSYNC, DE and data are sampled at both edges of their own pixel
clock in the PIO input DDR cells (IDDRX1F), cleared by the camera domain reset.
Each cell gives the sample of a rising edge on Q0 and that of the following
falling edge on Q1, both at the next rising edge. A LUT per bit in the fabric
picks one of them for the capture's input registers, as the capture's edge
selection says (interface document, I/O edges). Every camera pin keeps its cell,
also the chroma bits that no unit reads, so all camera inputs have the same
timing. The display data, DE and syncs leave from the PIO output flip-flops
(OFS1P3DX) on clk_pix. The camera resets, spi_miso, irq_n and the LEDs also
leave from PIO output flip-flops, on clk_host. After ``make pack``,
``flow/check_iologic.py`` reads the packed netlist and fails unless each of
these 73 ports has its register or DDR cell in an IOLOGIC or SIOLOGIC cell, in
the right mode and on the right clock. Its self-test (``make
check-iologic-selftest``) plants an input register on a camera pin, an output
register on disp_pclk and a camera cell on the other camera's clock in copies
of the packed netlist and expects each to fail.

disp_pclk is clk_pix forwarded through an ODDRX1F whose D0 is the disp_pclk
inversion level (IO_EDGES bit 2) and D1 its complement, both from one flop of
the level's synchroniser. At reset the level is 0, so the pin is low in the
first half of each clk_pix period and rises at mid-period, and the serializer's
rising edge falls in the middle of the data window. Set to 1, the pin is high
in the first half and falls at mid-period. Because the data and the clock both
leave from IOLOGIC cells on the same clock, their skew at the serializer comes
from the I/O cells, the output buffers and the board. The budget, with its
assumed serializer and board figures, is in the interface document (Display
output timing).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Dividers (CLKI, CLKFB, CLKOP, CPHASE)
     - VCO
     - Constraint
     - Global buffer
   * - clk_ref
     - pin B12 (PCLKT1_0)
     - 27 MHz
     -
     -
     - FREQUENCY PORT
     - DCCA
   * - clk_host
     - clk_ref on a global buffer
     - 27 MHz
     -
     -
     - same net as clk_ref
     - DCCA of clk_ref
   * - clk_core
     - EHXPLLL from clk_ref
     - 135 MHz
     - 1, 5, 4, 2
     - 540 MHz
     - derived by nextpnr
     - DCCA
   * - clk_pix
     - EHXPLLL from clk_ref
     - 74.25 MHz
     - 4, 11, 8, 3
     - 594 MHz
     - derived by nextpnr
     - DCCA
   * - front_pclk
     - pin F2 (PCLKT7_0)
     - 74.25 MHz
     -
     -
     - FREQUENCY PORT
     - DCCA
   * - rear_pclk
     - pin H2 (PCLKT6_0)
     - 74.25 MHz
     -
     -
     - FREQUENCY PORT
     - DCCA

Both PLLs use CLKOP feedback. For clk_core the phase detector runs at 27 MHz
and the output is 27 x 5 = 135 MHz, with the VCO at 135 x 4 = 540 MHz. For
clk_pix the phase detector runs at 27 / 4 = 6.75 MHz and the output is
27 x 11 / 4 = 74.25 MHz, with the VCO at 74.25 x 8 = 594 MHz. Both VCOs lie
inside the 400 to 800 MHz range and both phase detectors are above the
3.125 MHz minimum. The dividers are the ones ecppll gives for these
frequencies, and ``tools/check_lpf.py`` repeats that comparison and also reads
them back from the EHXPLLL cells of the synthesized netlist. The clock plan
itself is ``constraints/clock_plan.csv``.

Every clock net has a global buffer (DCCA), which nextpnr inserts when it
packs the design, so the design takes 5 of the 56. clk_host is the clk_ref net
and shares its buffer.

The LPF constrains only the three clock pins. nextpnr derives the 135 MHz and
74.25 MHz constraints of the PLL outputs from the 27 MHz input, and the pack
log shows both derived values.

The camera clocks have no PLL, so a camera that stops and restarts needs no
lock. clk_host runs straight from the reference, so the host registers work
while either PLL is out of lock.

Outside synthesis (``SYNTHESIS`` not defined) ``ecp5_pll`` is a behavioural
model. It measures the clk_ref period, scales it by CLKI_DIV / CLKFB_DIV, and
asserts lock after 16 reference edges. A testbench therefore drives clk_ref,
front_pclk and rear_pclk, and clk_core and clk_pix follow clk_ref. The model
needs timing support in Verilator (``--timing``) and a default time scale for
the other modules (``--timescale 1ns/1ps``).

Clock crossings
---------------

Every signal that leaves one clock domain for another is in this list. A
crossing whose two halves hold state is one reset unit, reset from either
side through ``sync_reset_either``. Each crossing has a bound on its routed
delay, from the launching register or pin to the first register of the
destination, setup time included. The periods are 7.407 ns for clk_core,
13.468 ns for clk_pix and the camera clocks, and 37.037 ns for clk_host.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Method
     - Module
     - Bound
   * - front_pclk, rear_pclk
     - clk_core
     - points and frame markers (write pointer)
     - 4,096-entry dual-clock FIFO with Gray pointers, one reset unit
     - ``point_fifo``
     - 7.407 ns, one clk_core period
   * - clk_core
     - front_pclk, rear_pclk
     - FIFO read pointer
     - Gray pointer through a two-flop synchroniser
     - ``point_fifo``
     - 7.407 ns, one clk_core period
   * - front_pclk, rear_pclk
     - clk_core
     - frame-end event with frame count bits 3:0
     - toggle and two-flop synchronisers inside the FIFO's reset unit, the count bits read a cycle after the toggle is seen and steady until the next frame end
     - ``point_fifo``
     - 7.407 ns, one clk_core period
   * - front_pclk, rear_pclk
     - clk_host
     - clock, start-of-frame, sync error and marker-lost toggles
     - two-flop synchronisers, toggles cleared asynchronously by the camera reset
     - ``cam_capture``, ``camera_monitor``
     - 37.037 ns, one clk_host period
   * - front_pclk, rear_pclk
     - clk_host
     - Gray frame count
     - two-flop synchronisers
     - ``cam_capture``, ``camera_monitor``
     - 13.468 ns, one camera clock period
   * - clk_host
     - front_pclk, rear_pclk
     - lost flag and settings tag
     - two-flop synchroniser
     - ``cam_capture``
     - 13.468 ns, one camera clock period
   * - clk_host
     - front_pclk, rear_pclk
     - geometry and thresholds of both sets
     - no synchroniser, the capture takes the set that its synchronised tag names, and a commit writes only the other set, one host cycle before the tag
     - ``cam_capture``
     - 13.468 ns, one camera clock period
   * - clk_host
     - front_pclk, rear_pclk
     - capture edge (IO_EDGES bits 0 and 1)
     - two-flop synchroniser, not reset, taken by the capture at a VSYNC rising edge
     - ``camera_input``, ``cam_capture``
     - 13.468 ns, one camera clock period
   * - clk_host
     - clk_core
     - settings sets
     - no synchroniser, a set changes only while no frame uses it (commit rule)
     - ``core_channel``, ``display_crossing``
     - 7.407 ns, one clk_core period
   * - clk_core
     - clk_host
     - result bank index, tag and lost flag
     - dual-clock result RAM with a toggle handshake of bank indices, one reset unit
     - ``result_xfer``
     - 7.407 ns, one clk_core period
   * - clk_core
     - clk_host
     - result request toggle
     - two-flop synchroniser
     - ``result_xfer``
     - 37.037 ns, one clk_host period
   * - clk_host
     - clk_core
     - result acknowledge toggle and frozen bank
     - two-flop synchroniser for the toggle, the bank held by the handshake
     - ``result_xfer``
     - 7.407 ns, one clk_core period
   * - clk_core
     - clk_pix
     - front lane snapshot
     - holder and transfer register, request and acknowledge toggles, one reset unit
     - ``display_crossing``
     - 7.407 ns, one clk_core period
   * - clk_core
     - clk_pix
     - acknowledge and front frame-end toggles
     - two-flop synchronisers in the snapshot's reset unit
     - ``display_crossing``
     - 13.468 ns, one clk_pix period
   * - clk_pix
     - clk_core
     - request toggle
     - two-flop synchroniser in the snapshot's reset unit
     - ``display_crossing``
     - 7.407 ns, one clk_core period
   * - clk_host
     - clk_pix
     - display settings
     - disp_tag toggle through a two-flop synchroniser, values stable for 8 host cycles after it
     - ``display_raster``
     - 13.468 ns, one clk_pix period
   * - clk_host
     - clk_pix
     - front and rear lost flags
     - two-flop synchronisers
     - ``display_unit``
     - 13.468 ns, one clk_pix period
   * - clk_host
     - clk_pix
     - disp_pclk inversion (IO_EDGES bit 2)
     - two-flop synchroniser, not reset, whose second flop drives both data inputs of the output DDR cell
     - ``clock_forward``
     - 13.468 ns, one clk_pix period
   * - SPI pins
     - clk_host
     - SCK, CS_N, MOSI
     - two-flop synchronisers, oversampled
     - ``spi_slave``
     - 0.500 to 4.000 ns, the routing range that the SPI budget assumes (interface document, SPI transfers)
   * - PLL lock
     - clk_host
     - core and pixel PLL lock
     - two-flop synchronisers
     - ``clocks_resets``, ``host_unit``
     - 37.037 ns, one clk_host period
   * - RESET_N, PLL lock
     - every domain
     - resets
     - asynchronous assertion, two-stage release in the destination clock
     - ``clocks_resets``
     - 37.037 ns, one clk_host period
   * - clk_host
     - camera, core and display domains
     - soft resets
     - asynchronous assertion, two-stage release in the destination clock
     - ``clocks_resets``
     - one destination period
   * - either side of a reset unit
     - the other side
     - reset of the unit
     - asynchronous assertion, two-stage release in each clock
     - ``sync_reset_either`` in ``point_fifo``, ``result_xfer``, ``display_crossing``
     - one destination period

The bounds follow four rules:

- A path into a synchroniser or into a register that samples a settled value
  is bounded by one destination period, so that every latency in cycles given
  in the specification and the interface document holds with the routing
  added.
- The bits of a Gray pointer or count must arrive within one source period of
  each other, so that the synchroniser never sees two bits change. The
  shortest delay cannot be below zero, so a longest delay of one source period
  is enough. The FIFO read pointer and the frame count take that bound
  because it is the shorter one, and for the write pointer the clk_core
  period is already the shorter.
- The result bank index, tag and lost flag, and the snapshot in the transfer
  register, leave one clk_core cycle before the toggle that announces them.
  Bounding them by one clk_core period keeps them settled before the toggle
  can be seen, whatever the toggle's own delay.
- Reset assertion is asynchronous and its release is synchronised. The
  soft resets and the halves of a reset unit take the destination period like
  any other synchroniser input, which keeps both halves of a reset unit in
  reset within one cycle of each other.
- RESET_N and the PLL locks are bounded by one clk_host period instead. The
  synchroniser asserts its output as soon as the input arrives and releases it
  at the second edge after it sees the input low, so no routed delay can
  shorten a reset or release a domain early, and the delay only moves both
  events later. The controller sees the image only through the host domain,
  so a delay within one clk_host period keeps every domain's entry into and
  exit from reset within the reference cycle of the host domain's own. The
  two properties of the synchroniser are simulation assertions in
  ``reset_sync`` (held_in_reset and release_in_two) in every simulation that
  contains it, and the unit test ``tb/unit/reset_sync`` shows each fire on a
  planted fault. The PLL lock from the corner of the device leaves about
  6.9 ns to the core reset synchroniser, which the clk_core period would
  hardly cover at speed 7.

``constraints/crossings.csv`` repeats this table for the check, one row per
crossing and direction, with the patterns of the start and end cell names of
its paths. The netlist calls clk_host clk_ref, and an input pin or the PLL
lock is named async there. A lower bound goes in the optional last column
(``min_ns``), and a row without it has none.

Crossing and hold check
-----------------------

After each place-and-route run ``flow/timing_paths.py`` reads the SDF that
nextpnr writes (``--sdf``), the clock pins that ``flow/placement_dump.py``
writes after routing, and the JSON report. It builds the timing graph from
the SDF's interconnect, cell and setup-hold entries, takes every path from a
register of one clock, an input pin or the PLL lock to a register of another
clock, and compares the longest delay of each start and end pair with the
bound of its crossing. A crossing can also have a lower bound, which the
check compares with the shortest delay of each pair at the minimum corner,
without the hold time. ``paths.txt`` then gives the fastest path of the
crossing with its margin. Only the SPI pins have a lower bound. The check
fails on any of these:

- a path over the bound of its crossing, or under its lower bound
- a listed crossing with no path in the routed design
- a cross-clock path that matches no listed crossing, or more than one
- a worst path of a clock pair that differs from nextpnr's report by more
  than 5 ps, or a register input whose arrival times differ from the ones
  that ``--detailed-timing-report`` adds to it
- a hold slack below the assumed clock skew
- a clock pin with a routed delay, which the check does not model
- an input file, line or field that it cannot read

nextpnr 0.11 does not time paths from the PLL lock, so those are checked
against the crossing list and left out of the comparison. nextpnr's own
earliest arrival adds the longest routing delay of each net, and the check
compares with it in that form.

nextpnr gives the global clock nets no delay and prints hold violations only
when there are some. The check therefore reports, for each clock, the
smallest hold slack of its own paths, with the minimum delay of every cell
and route against the hold time of the capturing register. A clock that
reaches the capturing register later than the launching one by that slack
breaks the path. The check asks for at least 0.2 ns, an assumed skew between
two registers on one primary clock network, because no tool in the flow times
the clock network. The hold results of the runs hold under that assumption
only.

We looked for the ECP5 figure of clock skew within a primary clock network in
the public documentation that the project can search (documentation sites,
issue threads, public source and stored web pages, with queries for tSKEW_PRI,
primary clock skew and the ECP5 data sheet number FPGA-DS-02012) and did not
find it for either grade. The only figure found was 450 ps for the primary
clocks of another Lattice family (CrossLink), which does not apply to ECP5. If
the ECP5 figure were that large, the smallest hold slacks of the release 1.2
run (0.317 ns at speed 8, 0.363 ns at speed 7) would not cover it, so the
assumption stays open until the data sheet figure is known. A later search of
the same sources for the data sheet's external switching characteristics and
the primary clock skew within a device found only pages of the ECP5 high-speed
I/O technical note, which refer to the data sheet for their figures.

``python3 flow/timing_paths.py --selftest tests/cases/timing`` first runs a
small routed design that passes, then one copy of it for each failure above,
and expects each copy to fail with its listed message.

Resets
------

Every domain has one reset synchroniser in ``clocks_resets``. The reset is
asserted asynchronously and released on the second rising edge of the domain
clock after its sources are gone. The outputs are active high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
   * - rst_host
     - clk_host
     - host_reset_n low
   * - rst_core
     - clk_core
     - host_reset_n low, core PLL out of lock, soft_rst_core
   * - rst_pix
     - clk_pix
     - host_reset_n low, pixel PLL out of lock, soft_rst_disp
   * - rst_front
     - front_pclk
     - host_reset_n low, soft_rst_front
   * - rst_rear
     - rear_pclk
     - host_reset_n low, soft_rst_rear

The soft resets are levels from host register flip-flops in the host domain.
They enter the synchronisers as asynchronous sources, so a soft reset takes
effect at once and is released in the domain clock. They must come straight
from flip-flops, because a glitch on them resets the domain.

A domain whose clock has stopped stays in reset after its sources are removed,
until its clock has run for two edges. A camera without a pixel clock
therefore holds its capture registers cleared.

pll_core_locked and pll_pix_locked are the PLL lock outputs after a two-stage
synchroniser into clk_host, for the host registers.

The camera reset pins front_reset_n and rear_reset_n are low while rst_host is
asserted. After that they follow the host register bits front_cam_reset_n and
rear_cam_reset_n, one clk_host cycle later, and the bits reset to the
released level. While rst_host is asserted spi_miso is low, irq_n is high and
led is 000.
