=============================
Dibba-FCE integration notes
=============================

1. Block
========

Dibba-FCE is the field-distortion and dynamic-focus correction engine of one
galvo scan head, hardened flat in sky130hd as ``dibba_fce`` with eight SRAM
macros. It takes target points on a 96-bit sample stream clocked by
``clk_core`` and returns one 64-bit reply word for each on a command stream
clocked by ``clk_link``. The ports and their behaviour are specified in the
Dibba-FCE interface, and the design in the Dibba-FCE specification.

The figures in these notes come from run route-10, its final database and its
sign-off, unless another run is named. The base revision is signed off on that
run (SIGNOFF PASS). The ECO revision is run eco-9, built on route-10's
final database and not signed off (section 7).
Coordinates are in µm from the lower-left corner of the die, with north at the
top.

1.1 Outline
-----------

The outline is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 3,188.26 × 1,781.60 µm (5,680,204 µm²), long side east-west
   * - Core
     - 3,168.02 × 1,759.84 µm, from (10.12, 10.88) to (3,178.14, 1,770.72)
   * - Keep-out
     - 644.00 × 598.40 µm, from (2,544.26, 0) to (3,188.26, 598.40)
   * - Macros
     - 8 SRAMs, 1.713 mm²
   * - Standard cells
     - 129,388 cells, 0.815 mm²
   * - Signal and clock routing
     - met1 to met4
   * - met5
     - Supply straps of the block only

1.2 Keep-out
------------

The keep-out at the southeast corner is left to the chip's fuse bank and its
programming pad. It covers a fifth of the core's width and a third of its
height (633.88 × 587.52 µm of the core, the specification, section 13) and
extends across the core margin to the east and south edges of the die. It
holds a hard placement blockage and a routing obstruction on every routing
layer, li1 to met5, so the block places and routes nothing inside it. No pin
lies on the south edge or on the east edge beside the keep-out.

The rows beside the keep-out end 2.76 µm short of its west side, and so does
the row along its north side, which keeps cells out of spacing range of the
obstruction. Run route-10 was built with these rows.

1.3 Macros
----------

The macros stand in two rows along the north and south edges, with 60 µm
channels between them, and the south row is mirrored about the east-west axis
so that port 0 of every macro faces the central band (the specification,
section 12.2). The 1 kbyte macro measures 479.78 × 397.50 µm and the 2 kbyte
macro 683.10 × 416.54 µm. Their places in the final database are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 36 10 17 17

   * - Instance
     - Macro
     - Orientation
     - Lower left x, y
     - Upper right x, y
   * - ``u_trig_x.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R0
     - 70.38, 1309.26
     - 753.48, 1725.80
   * - ``u_xy_00.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R0
     - 813.74, 1328.30
     - 1293.52, 1725.80
   * - ``u_xy_01.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R0
     - 1353.78, 1328.30
     - 1833.56, 1725.80
   * - ``u_focus_0.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R0
     - 1893.82, 1328.30
     - 2373.60, 1725.80
   * - ``u_trig_y.u_sram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MX
     - 70.38, 56.06
     - 753.48, 472.60
   * - ``u_xy_10.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 813.74, 54.40
     - 1293.52, 451.90
   * - ``u_xy_11.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 1353.78, 54.40
     - 1833.56, 451.90
   * - ``u_focus_1.u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 1893.82, 54.40
     - 2373.60, 451.90

1.4 Routing layers
------------------

Signals and clocks are routed on met1 to met4, and sign-off found no signal
wire above met4. met5 carries only the block's supply straps (section 3). The
chip's straps on met5 join the block at the ends of those straps.

2. Pin map
==========

Of the 186 signal pins, 98 lie on the west edge and 66 on the east edge, on
met3, and 22 on the north edge, on met2 (the specification, section 12.3). Each
pin is a rectangle that touches the die edge, 0.90 × 0.30 µm on met3 and 0.14 ×
0.50 µm on met2, and the coordinates below are its centre. Bus bits ascend to
the north on the west and east edges and to the east on the north edge. Pins
are placed at a mean pitch of 4.60 µm and snapped to the routing tracks, so
neighbouring met3 pins lie 4.08 or 4.76 µm apart, and each north bus, whose
bits alternate with those of another bus, steps by 9.20 µm. The abstract view
(section 6) gives every pin exactly.

The pins are listed in the following table, generated from the final database
of run route-10. The ECO revision keeps every pin in place (section 7).

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 17 17 8 8

   * - Ports
     - Dir
     - Edge
     - Layer
     - First pin x, y (µm)
     - Last pin x, y (µm)
     - Mean pitch (µm)
     - Pins
   * - ``smp_valid``
     - input
     - West
     - met3
     - 0.45, 668.10
     - \-
     - \-
     - 1
   * - ``smp_ready``
     - output
     - West
     - met3
     - 0.45, 672.18
     - \-
     - \-
     - 1
   * - ``smp_data[0]`` to ``smp_data[95]``
     - input
     - West
     - met3
     - 0.45, 676.94
     - 0.45, 1114.18
     - 4.60
     - 96
   * - ``scan_in[0]`` to ``scan_in[3]``
     - input
     - North
     - met2
     - 767.51, 1781.35
     - 795.11, 1781.35
     - 9.20
     - 4
   * - ``scan_out[0]`` to ``scan_out[3]``
     - output
     - North
     - met2
     - 772.11, 1781.35
     - 799.71, 1781.35
     - 9.20
     - 4
   * - ``scan_en``
     - input
     - North
     - met2
     - 1316.75, 1781.35
     - \-
     - \-
     - 1
   * - ``clk_core``
     - input
     - North
     - met2
     - 1321.35, 1781.35
     - \-
     - \-
     - 1
   * - ``rst_core_n``
     - input
     - North
     - met2
     - 1325.95, 1781.35
     - \-
     - \-
     - 1
   * - ``test_mode``
     - input
     - North
     - met2
     - 1330.55, 1781.35
     - \-
     - \-
     - 1
   * - ``scan_in[4]`` to ``scan_in[6]``
     - input
     - North
     - met2
     - 1852.19, 1781.35
     - 1870.59, 1781.35
     - 9.20
     - 3
   * - ``scan_out[4]`` to ``scan_out[6]``
     - output
     - North
     - met2
     - 1856.79, 1781.35
     - 1875.19, 1781.35
     - 9.20
     - 3
   * - ``clk_link``
     - input
     - North
     - met2
     - 2768.97, 1781.35
     - \-
     - \-
     - 1
   * - ``rst_link_n``
     - input
     - North
     - met2
     - 2773.57, 1781.35
     - \-
     - \-
     - 1
   * - ``scan_in[7]``
     - input
     - North
     - met2
     - 2778.17, 1781.35
     - \-
     - \-
     - 1
   * - ``scan_out[7]``
     - output
     - North
     - met2
     - 2782.77, 1781.35
     - \-
     - \-
     - 1
   * - ``cmd_valid``
     - output
     - East
     - met3
     - 3187.81, 1035.30
     - \-
     - \-
     - 1
   * - ``cmd_ready``
     - input
     - East
     - met3
     - 3187.81, 1039.38
     - \-
     - \-
     - 1
   * - ``cmd_data[0]`` to ``cmd_data[63]``
     - output
     - East
     - met3
     - 3187.81, 1044.14
     - 3187.81, 1333.82
     - 4.60
     - 64

3. Supply
=========

3.1 Supply pins
---------------

The block has one supply, VDD and VSS at 1.8 V nominal, which also feeds the
SRAMs. Its pins are the met5 straps, which run east-west over the whole block
at the chip's strap pitch, with VDD and VSS alternating 13.60 µm apart. Each
strap starts at the west edge of the core, 10.12 µm inside the die. A strap
north of the keep-out ends at the east edge of the core, 10.12 µm inside the
die, and a strap beside the keep-out ends at x = 2,542.66 µm, 1.60 µm short
of it. The straps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 26 30

   * - Net
     - Straps
     - Width (µm)
     - Pitch (µm)
     - Centres, y (µm)
     - East end
   * - VDD
     - 64
     - 1.60
     - 27.20
     - 38.08 to 1,751.68
     - 2,542.66 for the 21 straps up to y = 582.08, 3,178.14 for the rest
   * - VSS
     - 65
     - 1.60
     - 27.20
     - 24.48 to 1,765.28
     - 2,542.66 for the 22 straps up to y = 595.68, 3,178.14 for the rest

Under the straps the grid has met1 rails along the rows and met4 straps
1.60 µm wide at a 27.14 µm pitch outside the macros. Each SRAM joins the met5
straps through the met4 sides of its supply ring (the specification,
section 12.4).

3.2 Feed points
---------------

The chip joins every met5 strap of the block at both ends. The sign-off
configuration feeds the static IR-drop analysis at those points alone, 0.80 µm
inside each end of each strap, at x = 10.92 µm on the west and at
x = 3,177.34 µm or x = 2,541.86 µm on the east. These are 128 points on VDD
and 130 on VSS. The drop below holds only for straps joined at both ends.

3.3 IR-drop share
-----------------

The static IR drop may be at most 3% on each rail, for the chip and the block
together, with each SRAM taken at 5 mW (the specification, section 14.6).
Because the drop inside the block adds to the drop of the chip's grid up to
the feed points, the block's share is stated here. The sign-off IR check on run
route-10 took the workload's power at the typical corner (1.80 V), 97.97 mW,
with ideal supplies at the feed points. The worst drop lay at ``u_xy_01`` on
both rails. The shares are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 20 26

   * - Rail
     - Limit
     - Drop in the block
     - Share of the limit
     - Left for the chip's grid
   * - VDD
     - 3%
     - 0.36% (6.54 mV)
     - 12%
     - 2.64%
   * - VSS
     - 3%
     - 0.35% (6.28 mV)
     - 12%
     - 2.65%

The chip's grid, from its supply to the ends of the block's straps, must
therefore drop no more than 2.64% on VDD and 2.65% on VSS while the block
draws this power. Both the power and the drop rest on the SRAMs' typical model
(section 8).

4. Clocks and resets
====================

4.1 Clocks
----------

``clk_core`` and ``clk_link`` are asynchronous to each other, and every
crossing between them lies inside the block, so the chip needs no phase
relation between them. The frequencies at which each clock may run are given
in the Dibba-FCE interface, section 1, and neither clock may run above its
nominal frequency. In ``shift`` both clock pins carry the
25 MHz shift clock. The clocks are given in the following table, where the
mean arrival is the mean clock latency from the clock pin to the block's
registers in the sign-off of run route-10, at the slow, typical and fast
corners.

.. list-table::
   :header-rows: 1
   :widths: 12 15 15 16 16 26

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty, base and ECO
     - Mean arrival, ss, tt, ff
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - 375 ps, 600 ps in ``shift``
     - 40 ps, 60 ps
     - 4.617, 2.595, 1.725 ns
   * - ``clk_link``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 600 ps
     - 40 ps, 60 ps
     - 1.318, 0.744, 0.503 ns

The clock trees are built inside the block. The SRAM clock pins sit on the
``clk_core`` tree, balanced with the registers next to them (the
specification, section 9.1).

The insertion delay and skew of the clock trees by region are given in the
following table. They were read from the base revision's final database
(run route-10) on the parasitics of its sign-off, with
scripts/clock_regions.tcl. The arrival is taken at each register or SRAM
clock pin, midway between its early and late values, as sign-off takes it
for the port budgets, and the skew is the largest arrival less the smallest
in the region. The logic band is split
into four equal columns across the core, and the port registers are those
that the clock-tree stage places at the edges.

.. list-table::
   :header-rows: 1
   :widths: 13 35 10 21 21

   * - Clock
     - Region
     - Sinks
     - Mean arrival, ss / tt / ff (ns)
     - Skew, ss / tt / ff (ns)
   * - ``clk_core``
     - West (sample) port registers
     - 97
     - 4.848 / 2.731 / 1.822
     - 0.110 / 0.066 / 0.044
   * - ``clk_core``
     - Logic band, x 10 to 802 µm
     - 1,097
     - 4.764 / 2.677 / 1.785
     - 0.371 / 0.213 / 0.135
   * - ``clk_core``
     - Logic band, x 802 to 1,594 µm
     - 1,417
     - 4.628 / 2.601 / 1.724
     - 0.804 / 0.445 / 0.303
   * - ``clk_core``
     - Logic band, x 1,594 to 2,386 µm
     - 588
     - 4.400 / 2.477 / 1.639
     - 0.739 / 0.429 / 0.300
   * - ``clk_core``
     - Logic band, x 2,386 to 3,178 µm
     - 296
     - 4.369 / 2.454 / 1.639
     - 0.741 / 0.430 / 0.301
   * - ``clk_core``
     - Registers beside the north SRAM row
     - 59
     - 4.642 / 2.616 / 1.740
     - 0.245 / 0.147 / 0.095
   * - ``clk_core``
     - Registers beside the south SRAM row
     - 52
     - 4.597 / 2.589 / 1.727
     - 0.418 / 0.223 / 0.139
   * - ``clk_core``
     - North row SRAM clock pins
     - 8
     - 4.725 / 2.662 / 1.771
     - 0.351 / 0.198 / 0.128
   * - ``clk_core``
     - South row SRAM clock pins
     - 8
     - 4.671 / 2.630 / 1.754
     - 0.317 / 0.172 / 0.110
   * - ``clk_core``
     - All registers
     - 3,606
     - 4.617 / 2.595 / 1.725
     - 0.943 / 0.517 / 0.350
   * - ``clk_link``
     - Logic band, x 2,386 to 3,178 µm
     - 11
     - 1.532 / 0.865 / 0.578
     - 0.038 / 0.026 / 0.020
   * - ``clk_link``
     - East (command) port registers
     - 70
     - 1.284 / 0.725 / 0.491
     - 0.280 / 0.162 / 0.104
   * - ``clk_link``
     - All registers
     - 81
     - 1.318 / 0.744 / 0.503
     - 0.322 / 0.189 / 0.124

4.2 Clock gating
----------------

Clock gates (``sky130_fd_sc_hd__sdlclkp``) stop the configuration registers,
the FIFO entries, the interpolator lanes and the output stage while they are
idle. Their test enable is ``scan_en``, which opens every gate in ``shift``.
The gating needs nothing from the chip beyond ``scan_en`` held at 0 in
functional operation, and both clock pins take free-running clocks.

4.3 Resets
----------

``rst_core_n`` and ``rst_link_n`` are active low and are asserted
asynchronously. Each is released through a reset synchronizer in its own
domain, and its effect on the other domain passes through a two-flop
synchronizer there (the specification, section 10.1). Either reset may be
asserted alone or both together, in any order, and no sequence between them
is required. The reset rules are given in the following table, from the
Dibba-FCE interface, section 7, and the specification, section 10.3.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Reset
     - Effect
     - Minimum length
     - ``smp_ready`` rises after release
   * - ``rst_core_n``
     - Discards the packets accepted before it, returns registers 0x600 to
       0x605 to their reset values
     - 6 ``clk_link`` plus 2 ``clk_core`` periods (145 ns)
     - At most 6 ``clk_core`` periods (75 ns)
   * - ``rst_link_n``
     - Discards the packets accepted before it, leaves the registers unchanged
     - 6 ``clk_link`` plus 2 ``clk_core`` periods (145 ns)
     - At most 4 ``clk_link`` plus 5 ``clk_core`` periods (142.5 ns), or at
       edge 39 of the last transfer's frame if that is later
   * - Both
     - Both effects
     - 6 ``clk_link`` plus 2 ``clk_core`` periods (145 ns)
     - The later of the two bounds

The minimum length is 6 ``clk_link`` periods plus 2 ``clk_core`` periods, which
is 145 ns at the nominal clocks. Both clocks must run while a reset is held,
because its effect reaches the other domain through synchronizers clocked by
them. SRAM contents survive both resets. At power-up the chip asserts both
resets with the clocks running, holds them for at least that length, releases
them and then waits for ``smp_ready``. A packet offered from the first cycle
after a release is accepted at the first edge at which ``smp_ready`` is 1. In
``test_mode`` the reset synchronizers are bypassed, the reset pins act directly
and these bounds do not apply.

4.4 Latency
-----------

Every reply is written into the command FIFO exactly 46 ``clk_core`` cycles
after its sample is accepted. It reaches ``cmd_data`` through the FIFO's
pointer synchronizer and the link-side output register, so its time at the
port depends on the phase of ``clk_link`` against that write. With
``cmd_ready`` held at 1, the reply is transferred 50.8 to 54.0 ``clk_core``
cycles after acceptance (635 to 675 ns at the nominal clocks), and at most 56
cycles (700 ns) after a late synchronizer resolution (the Dibba-FCE
interface, section 3.2). The latency is constant at the FIFO write but not at
the port. With two free-running clocks a few ps away from their nominal
periods, the phase drifts from sample to sample at the full rate, and the
command time moves by one ``clk_link`` period (20 ns), or by two after a late
resolution. The requirement of a constant latency is therefore not met at the
port.

A chip that fires the laser against a fixed delay from the sample can use
either of these:

* Derive ``clk_link`` from the source of ``clk_core``, for example both from
  one 400 MHz clock divided by 8 and by 5, with a fixed phase between the
  dividers. Forty ``clk_core`` cycles are then exactly 25 ``clk_link`` cycles,
  every sample meets the same phase, and the port latency repeats exactly
  (51.95 cycles in the testbench, whose clocks are exactly 80 and 50 MHz). The
  phase must keep the ``clk_link`` edges clear of the synchronizers' sampling
  window, and the value depends on it, so it is measured once on the chip.
* Time-stamp each sample at its acceptance and hold its command at the
  receiver until a fixed 56 ``clk_core`` cycles (700 ns) after that. The reply
  carries no tag, but replies return in acceptance order and at most 5
  packets are outstanding, so a queue of 5 acceptance times is enough.

5. Scan
=======

The block has eight full-scan chains, one per ``scan_in`` and ``scan_out``
pair. No chain mixes clocks, so none needs a lockup latch. A shift simulation
through every chain passed on the final netlist of run route-10, with 96 bits
through each. The chains of that run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
   * - 0 to 6
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - 515 or 516 each (3,606)
   * - 7
     - ``clk_link``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 81

The shift clock is 25 MHz (40 ns) on both clock pins. ``scan_en`` and
``test_mode`` are both 1 during shift and both 0 in functional operation.
``scan_en`` selects the scan input of every flop and enables every clock gate,
and ``test_mode`` bypasses the reset synchronizers, so that the tester owns
the resets (the specification, section 11). In ``shift`` each ``scan_in``
has 10 ns of input delay and each ``scan_out`` 10 ns of output delay against
the mean arrival of its chain's clock, with a 10 fF load, and ``scan_out``
leaves from a register. The sample and command streams carry no traffic
while the chains shift. In functional operation the chip holds ``scan_in``
steady and ignores ``scan_out``, and each scan pin keeps half a period of its
chain's clock (6.25 ns for chains 0 to 6, 10 ns for chain 7).

6. Timing views
===============

6.1 Hand-off files
------------------

``make handoff`` writes the views of the base revision into
``build/handoff/base``, and ``make handoff REVISION=eco`` those of the ECO
revision into ``build/handoff/eco``. It reads the revision's final database,
its GDS and one SPEF per corner, and writes nothing if any of them is missing.
Each view is written in an openroad session of its own, with its log in
``logs``. The base revision's views were written in this way from run
route-10, and the ECO revision's from run eco-9.
The files are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``dibba_fce.gds``
     - Layout, with the standard cells and the SRAMs
   * - ``dibba_fce.lef``
     - Abstract view, with the outline, the signal pins, the met5 supply pins
       and the obstructions
   * - ``dibba_fce.v``
     - Netlist without supply pins, tap and fill cells
   * - ``dibba_fce_power.v``
     - Netlist with supply pins and every cell, for LVS
   * - ``dibba_fce_ss_100C_1v60.lib``, ``dibba_fce_tt_025C_1v80.lib``,
       ``dibba_fce_ff_n40C_1v95.lib``
     - Timing model of the block at one corner
   * - ``dibba_fce_ss_100C_1v60.spef``, ``dibba_fce_tt_025C_1v80.spef``,
       ``dibba_fce_ff_n40C_1v95.spef``
     - Parasitics of the block at one corner
   * - ``dibba_fce_func.sdc``, ``dibba_fce_shift.sdc``
     - Constraints of each mode as sign-off reads them, with the case analysis
       on ``scan_en`` and ``test_mode`` and the reference pins of the mean
       clock arrival at the typical corner

The kit has no slow or fast view of the SRAMs, so every corner times them
with their typical view. The corners are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Corner
     - Standard cells
     - Extraction
     - SRAMs
   * - ``ss_100C_1v60``
     - Slow, 1.60 V, 100 °C
     - Maximum RC
     - Typical view, derated 10%
   * - ``tt_025C_1v80``
     - Typical, 1.80 V, 25 °C
     - Nominal RC
     - Typical view, derated 10%
   * - ``ff_n40C_1v95``
     - Fast, 1.95 V, −40 °C
     - Minimum RC
     - Typical view, derated 10%

Each Liberty view is written in a session that loads only its own corner,
because with several corners loaded a timing model can take another corner's
clock-to-output. Each is written from the functional-mode constraints with
the corner's SPEF and the clock trees propagated, so its arcs count from the
clock pins. The constraints are read without driving cells on the inputs
(``PORT_DRIVERS=0``), so the chip's drivers set the input transitions.
``scan_en`` and ``test_mode`` are left free, so that every port has its arcs.
The ECO revision's views are written with its own hold uncertainty and
transition limit (section 7).

6.2 Port budgets
----------------

The minimum input and output delays are 0 ns everywhere, and sign-off drives
every input with ``sky130_fd_sc_hd__buf_4``. The port budgets of the
functional mode are given in the following table (the specification,
section 14.2).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``smp_valid``, ``smp_data``
     - ``clk_core``
     - 5.0 ns
     - \-
     - \-
   * - ``smp_ready``
     - ``clk_core``
     - \-
     - 5.0 ns
     - 5 fF
   * - ``cmd_ready``
     - ``clk_link``
     - 10 ns
     - \-
     - \-
   * - ``cmd_valid``, ``cmd_data``
     - ``clk_link``
     - \-
     - 10 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 6.25 ns
     - 6.25 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_link``
     - 10 ns
     - 10 ns
     - 10 fF

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints refer each delay to the
register whose clock arrives nearest that mean at every corner, so the budget
follows the block's clock tree. With the chip's sample generator clocked at
the mean ``clk_core`` arrival of section 4.1, data launched by it must reach
the ``smp_*`` pins within 5.0 ns, and the block keeps the rest of the
12.5 ns period. The block's ``cmd_*`` outputs are valid 10 ns before the next
``clk_link`` edge at the mean arrival, which leaves 10 ns of the 20 ns period
to the serializer. With the minimum delays at 0 ns, an input must not change
before the mean arrival of its clock, and an output changes no earlier than
the mean arrival. The outputs leave from registers.

Run route-10 meets every budget at sign-off. Setup from ``smp_valid`` has
0.187 ns of slack at the slow corner, and hold from ``smp_data`` 0.077 ns at
the fast corner. The block's worst setup and hold paths run between
registers (the specification, sections 14.4 and 14.5). The ``clk_core`` port
registers arrive within 0.276 ns of the mean at the slow corner against a
limit of 0.5 ns, and the ``clk_link`` port registers within 0.205 ns against
0.6 ns.

6.3 Use of the views
--------------------

The abstract view and the GDS place the block. Chip timing reads the Liberty
view of each corner with the chip's parasitics and drivers, and balances
the chip's clocks to the sample generator and the serializer against the mean
arrivals of section 4.1. For flat timing across the boundary, the netlist
without supply pins is read with the block's SPEF of the same corner and the
SDC of the mode. The netlist with supply pins serves LVS of the chip.

7. Base and ECO revisions
=========================

Both revisions come from one database. The base revision is judged at the
base limits. The ECO revision, for the industrial-temperature stepping, is a
script on the base revision's routed final database that resizes cells and
adds buffers to meet a larger hold uncertainty and a lower transition limit.
The limits that differ are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Limit
     - Base
     - ECO
   * - Hold uncertainty, every clock and mode
     - 40 ps
     - 60 ps
   * - Maximum transition, core nets and macro ``addr`` and ``wmask0`` pins
     - 1.2 ns
     - 0.9 ns
   * - Cells added to the base revision
     - \-
     - At most 1,200
   * - Cells moved from the base revision
     - \-
     - At most 400

Everything else is the same, including setup uncertainty, port budgets, the
0.5 ns transition limit of the other macro inputs and the 3% IR-drop limit.
The base revision of run route-10 was repaired and signed off with those
inputs held to 0.5 ns (worst 0.401 ns at the slow corner). The layouts of
release 1.0 (runs route-9 and eco-4) were repaired and signed off with them
held to the revision's limit of 1.2 or 0.9 ns. Route-9's final layout has
106 of them over 0.5 ns at the slow corner (worst 1.075 ns, on ``din0``)
and 21 at the typical corner, by the flow's extraction (run route-10's
record). Eco-4 has not been measured against that limit. The ECO
revision delivered now, run eco-9 on route-10 (commit 1ddd65d), has none
of those inputs over 0.5 ns at any corner (worst 0.399 ns at the slow
corner, 0.253 ns typical, 0.177 ns fast), by a query of every such pin on
the sign-off's parasitics.
The clock tree, the macros, the flops and the scan chains are frozen in the
ECO, and its sign-off holds the ports, pins, pin order, outline, clock tree
and logic to the base revision's final database. The outline, keep-out,
macros, pins, supply pins, clocks, resets and scan chains of sections 1 to 5
therefore hold for both revisions. The ECO changes cells and wires inside the
block, so every view of section 6 is delivered again for it.

On route-10's final database, with the sign-off's parasitics, 121 nets
(451 pins) exceed the ECO's 0.9 ns transition at the slow corner in each mode,
and none at the typical or fast corner. The worst pin reaches 1.180 ns, and 87
of the nets lie in the central band between x = 500 and 1,500 µm. No hold
endpoint has less than 20 ps of slack at any corner (the worst has 44.6 ps at
the fast corner). The transition nets are the work left to the ECO.

The ECO revision delivered now, run eco-9, is built on
route-10's final database by the flow at commit 1ddd65d, and it is not
signed off. Its sign-off finds the frozen design unchanged, hold met with
60 ps, no antenna net, and the final netlist passing gate-level
simulation, but it misses three limits: setup is -0.044 ns at the slow
corner on 2 endpoints of the ray model's multiply-add array, 6 pins are
over 0.9 ns at the slow corner (worst 1.044 ns), and the route left 31
markers and 16 shorts between nets in the logic band between
x = 790 and 1,060 µm, y = 910 and 990 µm. Its LVS, the kit's DRC deck and
the counts of added and moved cells had not been reported when its run
ended; by the flow's own counts it adds 634 cells (and 150 antenna diodes)
and moves 314. The chip team should not take the ECO revision's GDS to
tape-out until it is signed off; the base revision's views are signed off.

Release 1.0's ECO revision (run eco-4) was built on route-9's database and
signed off with the SRAM inputs other than ``addr`` and ``wmask0`` held to
0.9 ns: the ECO stage added 721 cells (and 186 antenna diodes) and moved
308, and sign-off passed setup at +0.032 ns at the slow corner, hold with
60 ps at +0.062 ns at the fast corner, and every transition under 0.9 ns.
It is not built on route-10 and is no longer delivered.

8. Estimates
============

The kit gives the SRAMs a typical view only (1.8 V, 25 °C). Every corner
therefore times them with that view, derated by 10% (0.90 early, 1.10 late),
where the cells and nets take 5% (the specification, section 14.1, and the
derates of both modes' constraints). The figures that rest on this model are
estimates, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Figure
     - Value
     - Why it rests on the SRAM model
   * - Setup and hold at the slow and fast corners on every path to or from
       an SRAM
     - For example 4.121 ns of setup slack from ``u_trig_y`` port 1 read
       data (``dout1[2]``) to its register, fast corner, run route-10
     - The SRAM's setup, hold and clock-to-output are typical values
   * - SRAM read path slack
     - About 4.9 ns (the specification, section 14.1)
     - Clock-to-output of the typical view with the 10% derate
   * - Power at the typical corner on the workload
     - 97.97 mW, of which 67.35 mW in the SRAMs, run route-10
     - SRAM power is the typical view's, with 5 mW added to each macro
   * - Static IR drop
     - 0.36% on VDD, 0.35% on VSS, run route-10
     - Computed from that power

In run route-10 the worst setup path (slow corner) and the worst hold path
(fast corner) pass through no SRAM, and no timing path runs from an input pin
to an SRAM or from an SRAM to an output pin. The port arcs of the Liberty
views therefore do not rest on the SRAM model, while the block's internal
timing behind them does.
