=======================
Dibba-FCE specification
=======================

1. Design
=========

Dibba-FCE is the field-distortion and dynamic-focus correction engine of one
galvo scan head. A powder-bed scan controller carries four of them, one per
head. Each sample is a target point (x, y, z) on the sample stream, and the
engine returns the X and Y mirror commands and the focus-lens command for it on
the command stream. The mirror angles are found by inverting a two-mirror ray
model with exactly three Newton steps, so the latency is fixed. Calibration
enters through tangent and secant tables of each mirror axis and through
bicubic residual grids. All of them are held in SRAM and loaded through the
sample stream.

One packet is accepted every 40 cycles of the 80 MHz core clock, which is
2 MS/s for one head. The reply is registered into the clock crossing 46 core
cycles after acceptance, for every packet. The block is hardened flat in
sky130hd as one level, ``dibba_fce``, with eight SRAM macros and 107,193
cells at synthesis (section 13). Two revisions are delivered from one database. The base
revision is signed off at the base limits, and the ECO revision at a larger
hold uncertainty and a lower transition limit.

The units follow the data flow from west to east, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Unit
     - Module
     - Function
   * - Packet ingress and configuration decoder
     - ``fce_ingress``, ``fce_config``
     - Acceptance, 40-cycle frame, credits, packet kinds, register bank, table
       access, reply words
   * - Trig table interpolator
     - ``fce_trig``
     - tan and sec of θx and θy by linear interpolation
   * - Ray-model and Jacobian multiply-add array
     - ``fce_raymodel``
     - X, Y, L, Jacobian terms, update products
   * - Bicubic interpolator
     - ``fce_bicubic``
     - Weights, ``LANES`` lanes, sums of the three residuals
   * - Newton solver and step sequencer
     - ``fce_solver``
     - Initial guess, three steps, angle registers, schedule
   * - Focus and output stage
     - ``fce_output``
     - Focus command, clamps, status, FIFO write
   * - Link crossing
     - ``fce_cmd_fifo``
     - 4-entry asynchronous FIFO, Gray pointers, link-side output register
   * - Wrappers
     - ``fce_sram_256x32``, ``fce_sram_512x32``, ``fce_clock_gate``,
       ``fce_sync``, ``fce_reset_sync``
     - SRAM macros, clock gates, two-flop synchronizers, reset synchronizers

The interpolator has ``LANES`` lanes, 12 as planned. Any width from 12 to 16
is allowed, and the interval stays 40 cycles at each of them.

The reference model ``model/fce_model.py`` defines every product, shift, wrap
and clamp of the engine, and the RTL matches it bit for bit. The bench's
vectors in ``tests/cases/`` are written from it by ``model/gen_vectors.py``.

2. Ray model and solver
=======================

2.1 Ray model
-------------

The engine uses the usual model of a two-mirror scanner, with optical angles
θx and θy, field distance d, mirror separation e and target height z. L is the
path length that the focus command follows.

::

    Y = (d + z) tan θy
    X = ((d + z) sec θy + e) tan θx
    L = ((d + z) sec θy + e) sec θx

The lever B = (d + z) sec θy appears in all three. The Jacobian of (X, Y)
with respect to (θx, θy) is lower triangular, because Y does not depend on θx.

::

    J11 = ∂X/∂θx = (B + e) sec² θx = L sec θx
    J12 = ∂X/∂θy = B tan θy tan θx
    J21 = ∂Y/∂θx = 0
    J22 = ∂Y/∂θy = B sec θy

2.2 Newton step
---------------

Each step reads tan and sec of both axes from the trig tables and the three
bicubic residuals (dx, dy, focus) at its starting angles. It adds the XY
residual to the model, forms the error against the target and solves the
triangular system in one layer of products.

::

    eY  = y − (Y + dy)
    eX  = x − (X + dx)
    Δθy = r22 · eY
    Δθx = r11 · eX − g · eY
    θ   = saturate(θ + Δθ)

Here r11 and r22 stand for 1/J11 and 1/J22, and g for J12/(J11 J22). The
forward model needs only products, so it alone sets the converged angles. The
inverse terms only set the rate of convergence, so they are approximated to fit
the 13-cycle step.

The quantities of one step are given in the following table, with the formats
of section 3.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Quantity
     - Definition
     - Format
   * - Y model
     - (d + z) · tan θy
     - Q.2 position
   * - B
     - (d + z) · sec θy
     - Q.2 position
   * - X model
     - (B + e) · tan θx
     - Q.2 position
   * - L
     - (B + e) · sec θx
     - Q.2 position
   * - eY, eX
     - y − (Y + dy), x − (X + dx)
     - Q.2 position
   * - g
     - r12 · tan θy · tan θx · B
     - Q8.16 gain
   * - Δθy, Δθx
     - r22 · eY, r11 · eX − g · eY
     - Angle
   * - D22, D11
     - B · sec θy, L · sec θx
     - Q.2 position
   * - r · D
     - r22 · D22, r11 · D11
     - Q2.22
   * - r22', r11'
     - 2r − r · (r · D)
     - Q8.16 gain
   * - r12'
     - r11' · r22'
     - Q8.16 gain
   * - Slopes of L
     - ∂L/∂θx = L · tan θx, ∂L/∂θy = B · tan θy · sec θx
     - Q.2 position

2.3 Approximations of the inverse
---------------------------------

The inverse terms are formed as follows:

* Step 1 takes r11 and r22 from θ0 by the short series r = INV · (1 − θ²),
  with ``INV_X`` and θx0 for r11 and ``INV_Y`` and θy0 for r22, and
  r12 = r11 · r22.
* Each step forms D11 and D22 from its own table reads and refreshes the gains
  by one Newton-Raphson reciprocal step, r' = 2r − r · (r · D). The refreshed
  r11', r22' and their product r12' are registered for the next step. Step k
  therefore uses gains formed from the tables read in step k − 1.
* g = r12 · tan θy · tan θx · B uses the step's own tan and B and the product
  r12 held from the previous step.

The gains refreshed in step 3 are not used.

2.4 Initial guess and saturation
--------------------------------

The initial guess is the target times the initial gain of its axis,
θx0 = x · ``INV_X`` and θy0 = y · ``INV_Y``, with the product shifted right by
16 bits. The reset values are ``INV_X`` = 2^40 / (1.1 d + e) and
``INV_Y`` = 2^40 / (1.05 d), with d and e in position LSB.

Every angle is saturated to the range −2^23 to 127 · 2^16 − 1 after θ0 and
after every step. This is −0.5 rad to just under 127/256 rad, and it keeps the
trig table index within 0 to 254 (section 4.3). Saturation alone never sets a
status bit.

2.5 Focus command
-----------------

Step 3 forms L and the focus residual f at θ2, the angles it starts from,
while the mirror commands use θ3. The output stage therefore adds the first
order term of L across the last step. In micrometres the command is

::

    focus = clamp(L(θ2) + f(θ2) + ∂L/∂θx · (θx3 − θx2) + ∂L/∂θy · (θy3 − θy2)
                  − FOCUS_BASE, 0, 2^20 − 1)

In the model's terms, the slopes times the angle moves are summed and shifted
right by 24 bits into a Q.2 position, ``FOCUS_BASE`` is shifted left by 2 bits
into the same format, and the sum is shifted right by 5 bits into micrometres
before the clamp. Section 15 gives the worst difference from L(θ3) + f(θ3).

2.6 Commands and status
-----------------------

The mirror commands are X = θx3[23:4] and Y = θy3[23:4], 20-bit signed with an
LSB of 2^-20 rad.

The range status is set when θ3 lies outside the field on either axis, or when
the focus command is clamped. The field is grid cells 1 to 29, which is
θ from −15/32 rad up to but excluding 14/32 rad on each axis. The saturation of
θ0, θ1 or θ2 and the clamp of the grid cell index during steps 1 to 3 never
set it, because θ0 overshoots the field near its edge for samples that
converge inside it.

The convergence status is set when the correction of step 3, before
saturation, exceeds ``CONV_LIMIT`` in magnitude on either axis. The reset value
of 2048 angle LSB is 128 command LSB.

3. Number formats
=================

All formats are two's complement unless marked unsigned, as listed in the
following table. Q.2 marks a position with 2 more fraction bits than at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Quantity
     - Bits
     - Format
   * - Port positions x, y, z, registers ``DIST``, ``SEP``, ``FOCUS_BASE``
     - 24
     - LSB 2^-3 µm (0.125 µm), range ±1.048576 m
   * - Positions inside a step (Y model, B, B + e, X model, L, residual sums,
       errors, D11, D22, slopes of L)
     - 26
     - Q.2, LSB 2^-5 µm
   * - Angle θ
     - 24
     - LSB 2^-24 rad, full scale ±0.5 rad, saturated to −2^23 to
       127 · 2^16 − 1
   * - Mirror commands X, Y
     - 20
     - θ3[23:4], LSB 2^-20 rad
   * - Trig table word
     - 32
     - Q2.30
   * - Interpolated tan and sec
     - 28
     - Q2.26, the interpolated 32-bit value shifted right by 4 bits
   * - Difference of neighbouring trig words
     - 24
     - Wraps to 24 bits
   * - Trig fraction
     - 16
     - Unsigned, θ[15:0]
   * - Gains r11, r22, r12, g, ``INV_X``, ``INV_Y``
     - 24
     - Q8.16, angle LSB per position LSB
   * - Check values r · D
     - 24
     - Q2.22
   * - Grid fraction t
     - 14
     - Unsigned, ((θ + 2^23) >> 5) & 0x3FFF
   * - Catmull-Rom weights
     - 16
     - Q1.14, node weight (wy · wx) >> 14
   * - Residuals dx, dy, focus
     - 16
     - LSB 0.125 µm
   * - Focus command
     - 20
     - Unsigned, LSB 1 µm
   * - ``CONV_LIMIT``
     - 24
     - Unsigned, angle LSB

4. Memories and edge rules
==========================

4.1 Macros
----------

All eight macros are the kit's dual-port SRAMs, with port 0 read and write and
port 1 read only. Their use is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 12 12

   * - Instances
     - Macro
     - Contents
     - Solver reads
     - Configuration
   * - ``u_xy_00``, ``u_xy_01``, ``u_xy_10``, ``u_xy_11``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - XY residual, one node a word
     - Port 0
     - Port 0
   * - ``u_focus_0``, ``u_focus_1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Focus residual, two rows a word
     - Ports 0 and 1
     - Port 0
   * - ``u_trig_x``, ``u_trig_y``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - tan at 256 angles, then sec at 256 angles
     - Ports 0 and 1
     - Port 0

The wrapper instance carries the name, and the macro inside it is ``u_sram``.
Port 1 of each XY bank is tied inactive (``csb1`` high). Read data changes
after the falling edge, and every used ``dout`` bit is registered next to its
pin with no logic between (section 14.1). The registers that drive macro inputs
have no reset, so that a reset never moves an address or a write enable inside
the macro's setup window.

4.2 Residual grid
-----------------

Each residual is a grid of 32 by 32 nodes. Node (r, c) lies at
θy = (r − 16)/32 rad and θx = (c − 16)/32 rad. XY node (r, c) is held in bank
{r[0], c[0]} at word {r[4:1], c[4:1]}, with dx in bits 31:16 and dy in bits
15:0. A focus node is 16 bits. The focus banks are selected by c[0], and word
{r[4:1], c[4:1]} holds row 2k + 1 in bits 31:16 and row 2k in bits 15:0.

The cell index and the fraction of an angle are

::

    cell = (θ + 2^23) >> 19
    t    = ((θ + 2^23) >> 5) & 0x3FFF

The edges are handled by range, never by wrap. The outer ring of nodes is
support only. The field maps to cells 1 to 29, and the cell index is clamped to
that range together with its fraction. A cell below 1 becomes cell 1 with
t = 0, and a cell above 29 becomes cell 29 with t = 0x3FFF. The 4 by 4
neighbourhood then takes rows and columns cell − 1 to cell + 2, which never
leave 0 to 31. Bit-select addressing needs no multiply, because every grid and
table span is a power of two in the angle format.

The Catmull-Rom weights of a fraction t are formed in Q1.14, with t² and t³
truncated to 14 fraction bits and each sum shifted right by 1 bit.

::

    w0 = (−t³ + 2t² − t) >> 1
    w1 = (3t³ − 5t² + 2) >> 1
    w2 = (−3t³ + 4t² + t) >> 1
    w3 = (t³ − t²) >> 1

Each node's residuals are multiplied by (wy · wx) >> 14, and each of the three
sums is shifted right by 12 bits into a Q.2 position. A 2 by 2 quad of nodes
touches each XY bank once, so the 16 nodes come in four cycles, one quad a
cycle. With 12 lanes each cycle forms 4 nodes times 3 residuals. A quad that
starts on an odd row needs two words of each focus bank, which are read on
ports 0 and 1.

4.3 Trig tables
---------------

Table entry i holds the values at θi = (i − 128)/256 rad, tan at word i and sec
at word 256 + i, in Q2.30. The index of an angle is θ[23:16] with its top bit
inverted, and the fraction is θ[15:0]. tan and sec are interpolated from
entries i and i + 1, read on ports 0 and 1. The difference of the two words
wraps to 24 bits, and the sum wraps to 32 bits.

::

    value = (word[i] + ((word[i+1] − word[i]) · θ[15:0] >> 16)) >> 4

The saturation of section 2.4 keeps i within 0 to 254, so entry i + 1 never
crosses from the tan half into the sec half, and the sec half never wraps to
the tan half. The table span of −0.5 rad to 0.496 rad covers the field with
margin for the overshoot of θ0.

5. Packets and replies
======================

5.1 Packets
-----------

A packet on the sample stream is ``smp_data`` = {tag, z, y, x}, 24 bits each.
The two top bits of the tag give the packet kind, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - tag[23:22]
     - Kind
     - Fields used
   * - 00
     - Sample
     - x, y, z as the target point, with tag[21:0] ignored
   * - 01
     - Write
     - Word address tag[11:0], write data {y[7:0], x}
   * - 10
     - Read
     - Word address tag[11:0]
   * - 11
     - Reserved
     - None, the reply is an error word

A write or read needs tag[21:12] = 0, or else it is treated as an unmapped
address. Write data is 32 bits, with y[7:0] in bits 31:24 and x in bits 23:0.
The rest of y and all of z are ignored.

5.2 Reply word
--------------

Every accepted packet returns exactly one reply word on the command stream, in
acceptance order. The word is ``cmd_data`` = {status[3:0], focus[19:0],
y[19:0], x[19:0]}, and its fields depend on the kind, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Reply
     - status
     - focus field
     - y field
     - x field
   * - Command
     - {00, C, R}
     - Focus command
     - Y command
     - X command
   * - Write acknowledge
     - 0100
     - {8'b0, address}
     - 0
     - 0
   * - Read data
     - 1000
     - {8'b0, address}
     - {8'b0, data[31:20]}
     - data[19:0]
   * - Error
     - 1100
     - {8'b0, tag[11:0]}
     - 0
     - 0

Read data thus occupies ``cmd_data[31:0]``. The status bits are defined in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - status[3:2]
     - Kind of reply. 00 command, 01 write acknowledge, 10 read data, 11 error
   * - status[1] (C)
     - Not converged, set by the rule of section 2.6, samples only
   * - status[0] (R)
     - Range, set by the rule of section 2.6, samples only

An error reply is returned for a reserved kind, an unmapped address, a nonzero
tag[21:12] on a write or read, and a write to ``ID``. An error changes nothing.

6. Register and address map
===========================

The 12-bit word address space is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Target
     - Contents
   * - 0x000 to 0x0FF
     - ``u_xy_00``
     - XY nodes with r[0] = 0, c[0] = 0
   * - 0x100 to 0x1FF
     - ``u_xy_01``
     - XY nodes with r[0] = 0, c[0] = 1
   * - 0x200 to 0x2FF
     - ``u_xy_10``
     - XY nodes with r[0] = 1, c[0] = 0
   * - 0x300 to 0x3FF
     - ``u_xy_11``
     - XY nodes with r[0] = 1, c[0] = 1
   * - 0x400 to 0x4FF
     - ``u_focus_0``
     - Focus nodes with c[0] = 0
   * - 0x500 to 0x5FF
     - ``u_focus_1``
     - Focus nodes with c[0] = 1
   * - 0x600 to 0x606
     - Registers
     - See the register table below
   * - 0x607 to 0x7FF
     - Unmapped
     - Error reply
   * - 0x800 to 0x9FF
     - ``u_trig_x``
     - 0x800 + i tan θi, 0x900 + i sec θi
   * - 0xA00 to 0xBFF
     - ``u_trig_y``
     - 0xA00 + i tan θi, 0xB00 + i sec θi
   * - 0xC00 to 0xFFF
     - Unmapped
     - Error reply

In a grid bank the word index is address[7:0] = {r[4:1], c[4:1]}, and the bank
is address[9:8] = {r[0], c[0]}.

The registers are 24 bits wide, as listed in the following table. A read
returns {8'b0, value}, and a write ignores data bits 31:24. Only ``rst_core_n``
returns them to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 54

   * - Address
     - Name
     - Reset value
     - Meaning
   * - 0x600
     - ``DIST``
     - 4000000 (500 mm)
     - d, field distance from the second mirror, position format, with
       d + z from 200 to 680 mm
   * - 0x601
     - ``SEP``
     - 120000 (15 mm)
     - e, mirror separation, position format, at most 20 mm
   * - 0x602
     - ``INV_X``
     - 243255
     - Initial gain of X, Q8.16, round(2^40 / (1.1 d + e))
   * - 0x603
     - ``INV_Y``
     - 261788
     - Initial gain of Y, Q8.16, round(2^40 / (1.05 d))
   * - 0x604
     - ``FOCUS_BASE``
     - 4000000
     - Subtracted from L in the focus command, position format
   * - 0x605
     - ``CONV_LIMIT``
     - 2048
     - Convergence limit, unsigned angle LSB
   * - 0x606
     - ``ID``
     - 0xFCE001
     - Read only, a write returns an error reply

Commands are defined for d + z from 200 mm to 680 mm, z within ±10 mm and e up
to 20 mm, with ``INV_X`` and ``INV_Y`` set by the formulas above. Other
settings are not supported. Above that range the in-step position D11 can
pass its 26-bit range near the field corners and wrap, from 691.2 mm at
e = 20 mm, and below it the gain product r12 can wrap, from 185.4 mm at
e = 0. Such a command can leave the block wrong with neither status bit set.
The figures are derived in section 15.

7. Schedule and latency
=======================

7.1 Frame
---------

Every accepted packet runs the same 40-cycle schedule, whatever its kind, and
nothing stalls after acceptance. Cycles are counted in ``clk_core`` from the
accepting edge, which is edge 0, and cycle n ends at edge n + 1. The schedule
of a sample is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycles
     - Work
   * - 0
     - Decode and format
   * - 1 to 2
     - Initial guess products
   * - 3
     - Saturation, θ0 registered at edge 4
   * - 4 to 16
     - Newton step 1
   * - 17 to 29
     - Newton step 2
   * - 30 to 42
     - Newton step 3, which also forms L and the focus residual at θ2
   * - 43 to 45
     - Focus command, mirror commands as bit selects of θ3, clamp, status
   * - Edge 46
     - Reply registered into the FIFO

Step 3 of one sample overlaps the first cycles of the next packet.
``smp_ready`` is high at every core edge at which the core is out of reset,
both sides of the crossing are out of reset, the frame of the last acceptance
has reached its cycle 39 and a credit is free (section 9.2). It rises at edge
39 after an acceptance at the earliest, so acceptances are at least 40 cycles
apart.

7.2 Newton step
---------------

A step takes 13 cycles, and the angle register loads once every 13 cycles. The
step closes with two-stage multipliers when these conditions hold, counting
step cycles from 0:

* The SRAM address is a bit select of the angle register, sampled by the macro
  at the end of cycle 0, and the read data is registered at the end of cycle 1.
* The bicubic weights of quad 0 are ready by cycle 2, from single-cycle short
  products on the fraction.
* tan and sec are interpolated by the end of cycle 4, the model products and
  the lane sums are ready by the end of cycle 8, and the errors by the end of
  cycle 9.
* r11, r22 and g are registered by the end of cycle 9, so that one layer of
  products in cycles 10 and 11, with the angle added in the final adder, gives
  the new angle at the end of cycle 12.

If the cycle table of section 8 does not close, the design changes, and the
13-cycle step stays.

7.3 Configuration access
------------------------

A write or read uses port 0 of the addressed macro in frame cycle 9. The
address, select, write enable, mask and data are registered at edge 9, the
macro samples them at edge 10, and read data is registered at edge 11. A
register write takes effect at edge 10. The previous packet, accepted at least
40 cycles earlier, last reads the SRAMs in its cycle 34 and writes its reply at its edge
46, which is edge 6 of this frame or earlier. The next packet cannot be accepted before
edge 40. A write therefore affects exactly the samples accepted after it, and
no port 1 read meets a port 0 write.

7.4 Latency
-----------

The reply is registered into the FIFO at edge 46 after acceptance, for every
packet. This core-side latency is exactly 46 cycles and is where the laser
timing refers.

The port latency is counted from the accepting edge to the ``clk_link`` edge at
which the reply is transferred, with ``cmd_ready`` high. The write pointer
changes at edge 46. The first ``clk_link`` edge after it comes 0 to 20 ns later
and loads the first synchronizer stage, the second stage follows one link
period later, the output register loads at the next edge, and the transfer
takes place at the edge after that. A late resolution of the first stage adds
one link period. The transfer edge therefore comes 60 to 100 ns after edge 46,
which is 635 to 675 ns, or 50.8 to 54.0 core cycles, after acceptance. This is
within the limit of 56.

The port latency cannot be constant, because ``clk_link`` is asynchronous to
``clk_core``. The crossing adds the phase of the link clock (up to one period)
and a possible late resolution of the first synchronizer stage (one more). At
the nominal clocks 40 core cycles are exactly 25 link cycles, so every sample
of a sustained run sees the same phase. A second sustained run with the link
clock off nominal sweeps the phase and shows the spread. Both runs print the
largest port latency.

8. Cycle table
==============

The datapath has three shared multipliers in the ray-model array, one
interpolator per axis, two weight multipliers, four node-weight multipliers,
the lanes and two multipliers of its own in the output stage. They are listed
in the following table.

.. list-table::
   :header-rows: 1

   * - name
     - where
     - size
     - stages
     - used
   * - U0, U1
     - fce_raymodel
     - 28x28 signed
     - 2: radix-4 Booth rows + 3:2 tree to a registered carry-save pair (fce_multiplier); then one 3-input add (addend + pair, pair inverted for negated ops)
     - shared, table below
   * - U2
     - fce_raymodel
     - 24x26 signed
     - 2 (same structure)
     - theta0 y, delta_y
   * - TX, TY
     - fce_trig
     - 24x18 (difference x {00, frac}) per axis
     - A: 24-bit wrapped difference, Booth tree to carry-save; B: carry-save + (word_lo << 16), one 3-input add
     - tan in s2/s3, sec in s3/s4
   * - WX, WY
     - fce_bicubic
     - 14x14 unsigned
     - 1
     - t^2 in s0, t^3 in s1 (one multiplier each, used twice)
   * - NW0..3
     - fce_bicubic
     - 16x16 signed
     - 1 (with final add; floor needed)
     - node weights, quad q in s(3+q); lane n = XY bank n, weights stored pre-permuted by first row/column parity
   * - L0..L11
     - fce_bicubic
     - 16x16 signed (LANES=12)
     - 1
     - residual x node weight, quad q in s(4+q), operands straight from the dout and node-weight registers
   * - OX, OY
     - fce_output
     - 26x26 signed (moved sign-extended)
     - 2: carry-save in 43, 5-row sum with the focus offset in 44
     - slope · (theta3 - theta2)

Every shared product starts with its operand selection, Booth rows and a 3:2
tree to a registered carry-save pair (stage 1), and ends with one 3-input add
(stage 2). The operation codes are decoded one cycle ahead, so the operand
multiplexers are driven from registers. The operations of one step are given
in the following table. The start column gives the step cycle, written k.s for
step k and step cycle s.

.. list-table::
   :header-rows: 1

   * - op
     - unit
     - start
     - product
     - result
   * - TH0X / TH0Y
     - U0 / U2
     - frame 1
     - x·INV_X, y·INV_Y
     - P[47:16] raw, saturated in frame 3
   * - SQX / SQY
     - U0 / U1
     - 1.0
     - theta0^2, negated with bias
     - 2^22 - (P>>26)
   * - GX / GY
     - U0 / U1
     - 1.2
     - INV · (2^22 - sq)
     - r11 / r22 seed, P[45:22]
   * - R11 / R22
     - U0 / U1
     - k.0, k>=2
     - r·check, negated, addend r<<23
     - 2r - (P>>22) (refresh of step k-1)
   * - R12
     - U1
     - k.4
     - r11·r22
     - P[39:16]
   * - TP
     - U0
     - k.4
     - tan_y·tan_x
     - P[53:26]
   * - LEVE / LEV
     - U0 / U1
     - k.5
     - dist_z·sec_y (+ sep<<26 on U0)
     - lever_e / lever, P[49:24]
   * - CR
     - U0
     - k.6
     - r12·TP
     - P[49:26]
   * - MY
     - U1
     - k.6
     - dist_z·tan_y
     - P[49:24]
   * - MX
     - U0
     - k.7
     - lever_e·tan_x
     - P[51:26]
   * - PATH
     - U1
     - k.7
     - lever_e·sec_x
     - P[51:26]
   * - CPL
     - U0
     - k.8
     - CR·lever (g)
     - P[49:26]
   * - DGY / LT
     - U1
     - k.8
     - lever·sec_y (k<=2) / lever·tan_y (k=3)
     - P[51:26]
   * - DGX / SLX
     - U0
     - k.9
     - path·sec_x (k<=2) / path·tan_x (k=3)
     - P[51:26]
   * - DA, DB, DELY
     - U0, U1, U2
     - k.10
     - r11·ex, g·ey, r22·ey
     - delta_x = floor(DA/2^18) - floor(DB/2^18), formed from both carry-save pairs (upper halves plus carry out of the lower 18 bits) in one adder; delta_y = P[41:18] (end of k.11)
   * - CKX / CKY
     - U0 / U1
     - k.11, k<=2
     - r11·diag_x, r22·diag_y
     - P[43:20]
   * - SLY
     - U1
     - 3.11
     - LT·sec_x
     - slope_y, P[51:26] (ready edge 43)
   * - OX, OY
     - fce_output
     - 43
     - slope·moved
     - sum of both + offset<<24 at 44, >>29

The r11 and r22 values for step k are written at the end of k.1 and r12 at
the end of k.5. The step uses r12 from k.6 and r11 and r22 from k.9. Step 1
takes the seeds of section 2.3, written at the end of 1.3 (r12 at the end of
1.5).

The owner of every unit in every cycle of the frame is given in the following
table. Rows 0 to 6 also show the previous sample at its frame cycles 40 to 46
("prev"), which is the overlap when the next packet is accepted exactly 40
cycles after the previous one. A unit entry OP/1 or OP/2 is stage 1 or stage 2
of operation OP.

.. list-table::
   :header-rows: 1

   * - cycle
     - step.s
     - U0 28x28
     - U1 28x28
     - U2 24x26
     - trig X+Y
     - weights X+Y
     - node weights
     - lanes
     - sums
     - output mults
     - macro ports
     - other
   * - 0
     - dec / prev 3.10
     - prev DA/1 SLX/2
     - prev DB/1
     - prev DELY/1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - decode
   * - 1
     - th0 / prev 3.11
     - TH0X/1; prev DA/2
     - prev SLY/1 DB/2
     - TH0Y/1; prev DELY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dist_z; prev delta regs
   * - 2
     - th0 / prev 3.12
     - TH0X/2
     - prev SLY/2
     - TH0Y/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - prev theta3 saturate; edge 43 loads
   * - 3
     - th0 / prev out
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - prev OX/1 OY/1
     - trig tan addr
     - saturate theta0; edge 4 loads; prev commands, status
   * - 4
     - 1.0 / prev out
     - SQX/1
     - SQY/1
     - \-
     - \-
     - t^2
     - \-
     - \-
     - \-
     - prev OX/2 OY/2
     - trig sec addr
     - prev focus sum
   * - 5
     - 1.1 / prev out
     - SQX/2
     - SQY/2
     - \-
     - \-
     - t^3
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 0 addr; tan dout reg
     - prev clamp, reply mux; FIFO edge 46
   * - 6
     - 1.2 / prev out
     - GX/1
     - GY/1
     - \-
     - tan A
     - w sums
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 1 addr; sec dout reg
     - \-
   * - 7
     - 1.3
     - GX/2
     - GY/2
     - \-
     - sec A, tan B
     - \-
     - quad 0
     - \-
     - \-
     - \-
     - XY/focus quad 2 addr; XY/focus quad 0 dout reg
     - \-
   * - 8
     - 1.4
     - TP/1
     - R12/1
     - \-
     - sec B
     - \-
     - quad 1
     - quad 0
     - \-
     - \-
     - XY/focus quad 3 addr; XY/focus quad 1 dout reg
     - \-
   * - 9
     - 1.5
     - LEVE/1 TP/2
     - LEV/1 R12/2
     - \-
     - \-
     - \-
     - quad 2
     - quad 1
     - +quad 0
     - \-
     - XY/focus quad 2 dout reg
     - \-
   * - 10
     - 1.6
     - CR/1 LEVE/2
     - MY/1 LEV/2
     - \-
     - \-
     - \-
     - quad 3
     - quad 2
     - +quad 1
     - \-
     - XY/focus quad 3 dout reg
     - \-
   * - 11
     - 1.7
     - MX/1 CR/2
     - PATH/1 MY/2
     - \-
     - \-
     - \-
     - \-
     - quad 3
     - +quad 2
     - \-
     - \-
     - \-
   * - 12
     - 1.8
     - CPL/1 MX/2
     - DGY/1 PATH/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - +quad 3
     - \-
     - \-
     - \-
   * - 13
     - 1.9
     - DGX/1 CPL/2
     - DGY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - errors ex, ey
   * - 14
     - 1.10
     - DA/1 DGX/2
     - DB/1
     - DELY/1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 15
     - 1.11
     - CKX/1 DA/2
     - CKY/1 DB/2
     - DELY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - delta regs
   * - 16
     - 1.12
     - CKX/2
     - CKY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - trig tan addr
     - theta1 saturate; edge 17 loads
   * - 17
     - 2.0
     - R11/1
     - R22/1
     - \-
     - \-
     - t^2
     - \-
     - \-
     - \-
     - \-
     - trig sec addr
     - \-
   * - 18
     - 2.1
     - R11/2
     - R22/2
     - \-
     - \-
     - t^3
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 0 addr; tan dout reg
     - \-
   * - 19
     - 2.2
     - \-
     - \-
     - \-
     - tan A
     - w sums
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 1 addr; sec dout reg
     - \-
   * - 20
     - 2.3
     - \-
     - \-
     - \-
     - sec A, tan B
     - \-
     - quad 0
     - \-
     - \-
     - \-
     - XY/focus quad 2 addr; XY/focus quad 0 dout reg
     - \-
   * - 21
     - 2.4
     - TP/1
     - R12/1
     - \-
     - sec B
     - \-
     - quad 1
     - quad 0
     - \-
     - \-
     - XY/focus quad 3 addr; XY/focus quad 1 dout reg
     - \-
   * - 22
     - 2.5
     - LEVE/1 TP/2
     - LEV/1 R12/2
     - \-
     - \-
     - \-
     - quad 2
     - quad 1
     - +quad 0
     - \-
     - XY/focus quad 2 dout reg
     - \-
   * - 23
     - 2.6
     - CR/1 LEVE/2
     - MY/1 LEV/2
     - \-
     - \-
     - \-
     - quad 3
     - quad 2
     - +quad 1
     - \-
     - XY/focus quad 3 dout reg
     - \-
   * - 24
     - 2.7
     - MX/1 CR/2
     - PATH/1 MY/2
     - \-
     - \-
     - \-
     - \-
     - quad 3
     - +quad 2
     - \-
     - \-
     - \-
   * - 25
     - 2.8
     - CPL/1 MX/2
     - DGY/1 PATH/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - +quad 3
     - \-
     - \-
     - \-
   * - 26
     - 2.9
     - DGX/1 CPL/2
     - DGY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - errors ex, ey
   * - 27
     - 2.10
     - DA/1 DGX/2
     - DB/1
     - DELY/1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 28
     - 2.11
     - CKX/1 DA/2
     - CKY/1 DB/2
     - DELY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - delta regs
   * - 29
     - 2.12
     - CKX/2
     - CKY/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - trig tan addr
     - theta2 saturate; edge 30 loads
   * - 30
     - 3.0
     - R11/1
     - R22/1
     - \-
     - \-
     - t^2
     - \-
     - \-
     - \-
     - \-
     - trig sec addr
     - \-
   * - 31
     - 3.1
     - R11/2
     - R22/2
     - \-
     - \-
     - t^3
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 0 addr; tan dout reg
     - \-
   * - 32
     - 3.2
     - \-
     - \-
     - \-
     - tan A
     - w sums
     - \-
     - \-
     - \-
     - \-
     - XY/focus quad 1 addr; sec dout reg
     - \-
   * - 33
     - 3.3
     - \-
     - \-
     - \-
     - sec A, tan B
     - \-
     - quad 0
     - \-
     - \-
     - \-
     - XY/focus quad 2 addr; XY/focus quad 0 dout reg
     - \-
   * - 34
     - 3.4
     - TP/1
     - R12/1
     - \-
     - sec B
     - \-
     - quad 1
     - quad 0
     - \-
     - \-
     - XY/focus quad 3 addr; XY/focus quad 1 dout reg
     - \-
   * - 35
     - 3.5
     - LEVE/1 TP/2
     - LEV/1 R12/2
     - \-
     - \-
     - \-
     - quad 2
     - quad 1
     - +quad 0
     - \-
     - XY/focus quad 2 dout reg
     - \-
   * - 36
     - 3.6
     - CR/1 LEVE/2
     - MY/1 LEV/2
     - \-
     - \-
     - \-
     - quad 3
     - quad 2
     - +quad 1
     - \-
     - XY/focus quad 3 dout reg
     - \-
   * - 37
     - 3.7
     - MX/1 CR/2
     - PATH/1 MY/2
     - \-
     - \-
     - \-
     - \-
     - quad 3
     - +quad 2
     - \-
     - \-
     - \-
   * - 38
     - 3.8
     - CPL/1 MX/2
     - LT/1 PATH/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - +quad 3
     - \-
     - \-
     - \-
   * - 39
     - 3.9
     - SLX/1 CPL/2
     - LT/2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - errors ex, ey

The table closes at 13 cycles a step with these refinements of the plan's
budget.

* The tan interpolation starts on the read register in step cycle 2 and is
  ready at the end of cycle 3, one cycle earlier than the plan's budget,
  because g is three products in a row after tan and must be ready at the end
  of cycle 9. The sec value is ready at the end of cycle 4.
* The Catmull-Rom weights are ready at the end of cycle 2 and the node weights
  of quad 0 at the end of cycle 3. The grid reads are therefore issued in step
  cycles 1 to 4, and the lane sums still close at the end of cycle 8.
* The x update is formed from the two products' carry-save pairs in cycle 11,
  so cycle 12 holds only the angle add, the saturation and the next tan
  address.
* The output stage has its own two multipliers, because a packet accepted 42
  cycles after a sample puts its θ0 products into that sample's cycle 43.

The next sample's θ0 products (frame cycles 1 and 2) fall in the previous
sample's step cycles 3.11 and 3.12, where only U1 and the second stages of the
update products are in use, so no unit starts two products in one cycle. The
previous sample's last grid or table read is in its frame cycle 34 and the next
sample's first in its frame cycle 3. A write or read frame uses port 0 only at
its frame cycles 8 and 9, at least 40 cycles after the previous acceptance.

9. Clocks and crossing
======================

9.1 Clocks
----------

The clocks of each mode are given in the following table. ``clk_core`` and
``clk_link`` are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty, base
     - Hold uncertainty, ECO
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - 375 ps
     - 40 ps
     - 60 ps
   * - ``clk_link``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 600 ps
     - 40 ps
     - 60 ps

In ``shift`` both clock ports carry the 25 MHz shift clock, and the setup
uncertainty is 600 ps on both. ``clk_core`` clocks everything except the link
side of the crossing. The macro clock pins sit on the core tree, balanced with
the registers next to them. Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind
``fce_clock_gate``, test enable from ``scan_en``) stop the configuration
registers, the FIFO entries, the interpolator lanes and the output stage when
they are idle.

9.2 Crossing and credits
------------------------

The replies cross to ``clk_link`` through a 4-entry asynchronous FIFO. The
entries are written on ``clk_core`` and have no reset. The 3-bit write and read
pointers cross in Gray code through two-flop synchronizers, and a link-side
output register drives ``cmd_valid`` and ``cmd_data``.

The credits in use are the FIFO entries plus the packets in flight between
acceptance and their FIFO write (0 to 2). ``smp_ready`` needs fewer than 4 in
use, so the FIFO cannot overflow while ``cmd_ready`` is held low. The word
in the output register has left the FIFO and holds no credit, so up to 5
packets can be outstanding at the port. A word's credit is free from the
third core edge after the link edge at which the word leaves the FIFO for the
output register, or the fourth after a late synchronizer resolution, since
the read pointer passes its two-flop synchronizer and ``smp_ready`` is
registered. A credit returns about 58 core cycles after its acceptance when
``cmd_ready`` is high, well inside the 4 · 40 cycles that would make the
credits limit the rate. With ``cmd_ready`` high the word leaves the FIFO at
most 4 ``clk_link`` periods after edge 46, counting a late resolution, and its
credit is free from the fourth core edge after that. The credits therefore
keep the 40-cycle interval while 4 ``clk_link`` periods are at most 110
``clk_core`` periods, which is ``clk_link`` at 2.91 MHz or more with
``clk_core`` at 80 MHz.

10. Resets
==========

10.1 Reset structure
--------------------

``rst_core_n`` and ``rst_link_n`` are active low and are asserted
asynchronously. Each is released through a reset synchronizer
(``fce_reset_sync``) in its own domain, which is bypassed in ``test_mode``.
The synchronizer output asynchronously clears only the port register of its
domain, ``smp_ready`` for the core and ``cmd_valid`` for the link. Every other
register of the domain has a synchronous reset from one more flop after the
synchronizer, so no asynchronous clear reaches the logic that feeds the macro
input registers, and a reset cannot tear a table write. The macro input
registers and the FIFO entries have no reset.

The effect of a reset on the other domain passes through a two-flop
synchronizer in the receiving domain and acts synchronously there, for
assertion and for release. A port register therefore changes only on an edge of
its own clock, apart from the asynchronous clear by its own domain's reset.
Two signals carry the effect across:

* ``core_hold`` (``clk_core``) is high while the core is in reset or the link
  reset is seen in the core. While it is high every pipeline valid bit and the
  in-flight count are cleared, and ``smp_ready`` is low. Packets accepted
  before ``smp_ready`` falls are discarded.
* ``link_discard`` (``clk_link``) is high while the link is in reset or
  ``core_hold`` is seen in the link domain. While it is high ``cmd_valid`` is
  low and the read pointer follows the synchronized write pointer, so every
  word in the FIFO, or arriving during the hold, is dropped without being
  shown.

The write pointer is changed by a reset only while the link side discards, so
a stale entry is never shown.

10.2 Effect of each reset
-------------------------

A reset of either domain discards every packet accepted before it, apart from
replies transferred before the reset takes effect on the link side. The effect
of each reset alone is given in the following table. When both are asserted,
each has its own effect.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``rst_core_n`` alone
     - ``rst_link_n`` alone
   * - ``smp_ready``
     - Low at once, until release
     - Low from the core edge after ``core_hold`` rises, until release, and
       until edge 39 of the last transfer's frame if that is later
   * - Core pipeline and in-flight count
     - Cleared by the synchronous reset
     - Cleared by ``core_hold`` in one core cycle
   * - Registers 0x600 to 0x605
     - Reset values
     - Unchanged
   * - SRAM contents
     - Kept
     - Kept
   * - FIFO words
     - Dropped once ``link_discard`` rises
     - Dropped
   * - ``cmd_valid``
     - Low once ``link_discard`` rises
     - Low at once, until release
   * - Credits
     - All free once the read pointer has caught up
     - All free once the read pointer has caught up

Only ``rst_core_n`` restores the registers. ``rst_link_n`` leaves them
unchanged, and SRAM contents survive both resets. A write whose packet is
discarded by a reset takes effect either in full or not at all, depending on
where the reset falls in its frame.

10.3 Minimum reset length
-------------------------

A reset must stay asserted until its effect has reached the other domain and
the crossing holds no word of a packet accepted before it. For ``rst_core_n``
the chain is the longer one:

* 2 ``clk_core`` periods, one for the synchronous reset to clear the pipeline
  and stop FIFO writes and one to register ``core_hold``.
* 3 ``clk_link`` periods for ``core_hold`` to pass the two-flop synchronizer
  into ``clk_link``, counting one period of phase, one for a late resolution of
  the first stage and one for the second stage, after which ``link_discard`` is
  high.
* 3 ``clk_link`` periods, by the same count, for the last write pointer change
  to pass its own synchronizer, so that the read pointer has followed it.

The sum is 6 ``clk_link`` periods plus 2 ``clk_core`` periods, 145 ns at the
nominal clocks. The last two terms overlap in part and are added to cover a
write pointer change at the last core edge before the hold. For ``rst_link_n``
the chain is 1 ``clk_link`` period for the synchronous reset, 3 ``clk_core``
periods for the synchronizer into ``clk_core``, 1 for ``core_hold`` and
3 ``clk_link`` periods for the last write pointer change, which is 130 ns. The
minimum length of each reset is therefore 145 ns, alone or together. This
holds while ``clk_core`` runs at least as fast as ``clk_link``. This also
spans at least 7 ``clk_link`` and 11 ``clk_core`` edges, more than either reset
synchronizer needs.

10.4 Release
------------

After its release each reset synchronizer takes 2 or 3 edges of its own clock,
and the synchronous reset one more. A core release then lowers ``core_hold`` at
the next core edge. A link release reaches ``core_hold`` through the two-flop
synchronizer into ``clk_core``. ``smp_ready`` rises at the core edge after
``core_hold`` falls, or at edge 39 of the last transfer's frame if that is
later. Only the core reset clears the frame counter, so a link reset alone
leaves the frame of a discarded packet running. ``link_discard`` falls once
the link side no longer sees ``core_hold``. The bounds seen at the ports are
given in section 7 of the Dibba-FCE interface.

11. Scan and test
=================

``test_mode`` and ``scan_en`` are both 1 in ``shift`` mode. ``scan_en``
selects the scan input of every flop and is the test enable of every clock
gate. ``test_mode`` bypasses both reset synchronizers, so that the reset pins
act directly during test.

Scan uses eight chains. Chains 0 to 6 are clocked by ``clk_core`` and chain 7
by ``clk_link``, so no chain mixes clocks and no lockup latch is needed. No
chain ends on the first stage of a synchronizer, so that a first stage drives
only its second stage. ``scan_out`` is tied low in the RTL and is connected by
scan insertion. A shift simulation through every chain checks the stitched
netlist.

12. Floorplan
=============

12.1 Outline
------------

Utilization here is the standard-cell area, taps included, plus the macro area,
over the core area less the keep-out. The project's own script measures it.
The ``signoff`` figure counts the keep-out as core and so reads about three
points lower. The outline at 45% is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, about 38,000 with scan
     - 0.450 mm² (estimate)
   * - Macros, 6 × 479.78 × 397.5 µm plus 2 × 683.1 × 416.54 µm
     - 1.713 mm²
   * - Core less keep-out at 45%
     - 4.806 mm²
   * - Keep-out, a fifth of the width by a third of the height
     - 609 × 564 µm, 0.343 mm²
   * - Core at 1.8:1, long side east-west
     - 3,045 × 1,691 µm, 5.149 mm²
   * - Utilization by this definition
     - 45.0%
   * - Utilization as ``signoff`` counts it
     - 42.0%

The outline is recomputed from the first synthesized area (section 13), and the
die area becomes a goal at RTL freeze.

12.2 Placement
--------------

The keep-out sits at the southeast corner, beside the chip's fuse bank and its
programming pad. It is a hard placement and routing blockage on every layer.
The arrangement is sketched below, with north at the top.

::

     north pins (clocks, resets, scan, test_mode)
    +------------------------------------------------------------------------+
    | 40 um channel                                                          |
    | [u_trig_x] [u_xy_00] [u_xy_01] [u_focus_0]            east column      |
    |                                                                        |
    | ingress    trig, ray model,   lanes beside            output stage,    |
    | config     solver             their banks             FIFO, link side  |-> cmd_*
    |                                                                        |
    | [u_trig_y] [u_xy_10] [u_xy_11] [u_focus_1]       +---------------------+
    | 40 um channel                                    | keep-out 609 x 564  |
    +--------------------------------------------------+---------------------+
     smp_* on the west edge

The macros stand in two rows, ``u_trig_x``, ``u_xy_00``, ``u_xy_01`` and
``u_focus_0`` along the north edge and ``u_trig_y``, ``u_xy_10``, ``u_xy_11``
and ``u_focus_1`` along the south edge, west to east. At the outline of
section 12.1 each row starts 60 µm from the west edge, has 60 µm channels
between macros and ends at 2,362 µm, 74 µm short of the keep-out. A 40 µm
channel between each row and its edge
holds the port 1 pins, the ties and read registers. The two rows are mirrored
about the east-west axis against each other, so that port 0 of every macro
faces the central band, which is about 780 µm tall. The top edge of each
north macro lies 0.8 µm above a multiple of 6.9 µm, the global routing grid,
so that its port 0 pins on the bottom edge fall inside one routing cell. The
south macros are mirrored, so their port 0 pins lie on the top edge, and their
top edges lie 3.4 µm above a multiple of 6.9 µm. At 0.8 µm the routing cells
over the south port 0 pins overflowed by 47 in global routing.

The units fill the central band from west to east in the order of the data
flow. The ingress and configuration decoder sit at the west edge, the trig
interpolator, ray model and solver beside the trig macros, and the lanes next
to their banks, with the weights fanned out east-west. The east column north of
the keep-out holds the output stage, the command FIFO and the link domain. The
macro channels get soft blockages, so that the placer leaves them to hold
buffers and routing, since the ECO adds its cells there.

The rows beside the keep-out, and the row along its north side, end one row
height short of it, rounded up to a whole site (2.76 µm), so that no cell puts
its met1 within spacing of the routing obstruction. The placement of run
route-10, at the outline of section 13, is given in the following table, in µm
from the lower-left corner of the die. Its macro places and pins are listed in
the integration notes, sections 1.3 and 2.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Run route-10
   * - Macro rows, west to east
     - x = 70.38 to 2,373.60, ending 170.66 µm short of the keep-out
   * - Central band
     - 836.66 µm tall between the trig macros, 876.40 µm between the others
   * - Keep-out, across the core margin to the east and south die edges
     - 644.00 × 598.40

12.3 Pins and layers
--------------------

The pins are placed by side as given in the following table. No pin lies on
the south edge, nor on the east edge beside the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Side
     - Pins
     - Count
     - Layer
   * - West
     - ``smp_valid``, ``smp_ready``, ``smp_data[95:0]``
     - 98
     - met3
   * - East, north of the keep-out
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - 66
     - met3
   * - North, over the channels and the east column
     - ``clk_core``, ``clk_link``, ``rst_core_n``, ``rst_link_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - met2

Signals are routed on met1 to met4, and clock nets are routed globally on
met3 and met4. met5 carries only the supply straps.

12.4 Power grid
---------------

The grid has met1 rails along the rows, met4 straps outside the macros and met5
straps over the whole block at the chip's pitch. The rows, and so the rails,
end 2 µm short of each macro: a rail across a macro touches the macro's own
met1, which the kit's DRC deck and LVS both reported on run route-2. The met5 straps are the
block's supply pins, and the macros are joined to them through their met4
rings. The static IR-drop analysis feeds the met5 straps only at their ends on
the west and east edges, where the chip's straps enter. Feeding every strap
along its length would show almost no drop, and the 3% check would then say
nothing about the grid.

12.5 Clock tree
---------------

The clock pins are on the north edge, ``clk_core`` over the second channel of
the north macro row and ``clk_link`` over the column east of it. Each pin
drives one root buffer 20 µm inside the edge, so that the port sees a short
wire. From there the ``clk_core`` tree has the following levels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Structure
   * - Trunk
     - The root buffer, then a short tree to the twelve clock gates
       (``fce_clock_gate``) and, through delay buffers that match the gates'
       insertion delay, the root of the ungated register tree in the middle
       of the logic band.
   * - Register tree
     - A balanced H-tree over the band to six levels, then leaf buffers.
   * - Leaves
     - Clusters of at most 12 registers within 40 µm, one leaf buffer each.
       A register that the builder leaves on an inner net gets a leaf buffer
       of its own. A sink more than 200 µm from its leaf buffer gets a
       buffer beside it, one for each group within 80 µm, since the clusters
       bound a leaf's diameter but not its distance from the driver. That
       buffer is fed from the net above the leaf, so that the wire out to it
       does not slow the clock edge at the leaf's own registers.
   * - Gated branches
     - Each gate drives a tree of its own with the same leaf rule.
   * - SRAM clock pins
     - Each pin has its own leaf buffer, fed by the parent net of the leaf
       that clocks the nearest register of the same clock, among the leaves
       that the tree builder made. The leaves added after it (for registers
       on inner nets and for far sinks) hang lower or far from their parent,
       and a macro pin fed beside them arrived too late.
   * - Port registers
     - The sample port registers stand at the west edge and the command port
       registers at the east edge. A sample port leaf more than 0.15 ns from
       the mean arrival is fed from the tree net that brings it nearest the
       mean, since port budgets count from that mean. A net that feeds an
       SRAM clock pin is not used for this.

The nets of the tree longer than 300 µm get twice the spacing on met3 and
met4 at global routing. They carry no rule while the tree is built and
repaired, since the rules stopped later repair (GRT-0183, ODB-0445). The
post-route repair round takes the rule off again, because it stopped the
round's antenna repair in run route-5 (GRT-0183). Unless the round leaves
every net as it was, it routes those nets again without the rule. In run
route-10 the round changed 16 nets in its timing repair and found 1 net over
the antenna rule, so the signed-off trunk has default width and spacing.

The clock trees of run route-10 were built in that run. Their figures at the
sign-off of run route-10 are given in the following table. The mean arrival
is the mean clock latency from the clock pin to the registers.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Run route-10
     - Limit
   * - ``clk_core`` mean arrival, ss, tt, ff
     - 4.617, 2.595, 1.725 ns
     - None
   * - ``clk_link`` mean arrival, ss, tt, ff
     - 1.318, 0.744, 0.503 ns
     - None
   * - Port registers from the mean, ss, ``clk_core`` and ``clk_link``
     - 0.276, 0.205 ns
     - 0.5, 0.6 ns
   * - SRAM clock pins against their registers, 32 checks
     - −0.138 to +0.232 ns
     - 0.5 ns
   * - Clock pin transition, tt, worst of 3,687 pins
     - 92.8 ps
     - 150 ps

The insertion delay and skew by region are given in the following table,
read from route-10's final database on the parasitics of its sign-off
(scripts/clock_regions.tcl). The arrival is taken at each clock pin midway
between its early and late values, and the skew is the largest arrival less
the smallest in the region. The band columns are four equal parts of the
core's width.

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

13. Outline from the first synthesis
====================================

The outline follows from the synthesized netlist of run place-2 (commit
fe32707), with ``LANES`` at 12. The floorplan stage reads the cell area from
the netlist and sizes the core so that utilization by the definition of
section 12.1 is 45%, with the taps that the stage inserts. The figures are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells after synthesis, with scan twins placed later
     - 107,193
   * - Standard-cell area after synthesis
     - 0.569 mm²
   * - Tap cells
     - 0.058 mm²
   * - Macros
     - 1.713 mm²
   * - Core, 1.8:1
     - 3,168.02 × 1,759.84 µm, 5.575 mm²
   * - Keep-out
     - 633.88 × 587.52 µm, 0.372 mm²
   * - Die, with a margin of 10.12 µm east and west and 10.88 µm north and
       south, about 10 µm snapped to the sites and rows
     - 3,188.26 × 1,781.60 µm
   * - Utilization by this plan's definition, at the floorplan
     - 45.0%
   * - Utilization as ``signoff`` counts it
     - 42.0%

The standard-cell area is 26% above the estimate of section 12.1, so the core
is 8% larger than that section's outline. The cell count is 2.8 times the
first estimate of about 38,000 cells with scan, because the synthesis script
maps for delay into many small cells. The synthesized count of 107,193 cells
at ``LANES`` = 12 therefore replaces that estimate as the planned size. The
sign-off limits allow twice the planned size, 214,000 cells, and hold the die
to the outline above, at most 5,681,000 µm².

The signed-off layout of run route-10 (RTL of commit 826a930) keeps this
outline. Its sizes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run route-10
     - Limit
   * - Die area, as sign-off measures it
     - 5,680,204 µm²
     - 5,681,000 µm²
   * - Cells after synthesis, as sign-off counts them
     - 107,052
     - 214,000
   * - Cells at the final stage, without taps, fill and antenna diodes
     - 129,388, 814,611 µm²
     - None
   * - Cell area, as sign-off measures it, antenna diodes included
     - 822,566 µm²
     - None
   * - Utilization by the definition of section 12.1, taps and antenna
       diodes included
     - 49.9%
     - None
   * - Utilization as ``signoff`` counts it
     - 46.5%
     - None

The utilization by the definition of section 12.1 was measured on the final
database, with taps and antenna diodes counted as standard cells and fill
cells left out.

14. Budgets
===========

14.1 SRAM read
--------------

The SRAM read is a half-cycle path, since read data changes after the falling
edge. Of the 6.25 ns half period, 0.375 ns goes to uncertainty and about
0.55 ns from the falling edge to ``dout`` (typical view with a 10% derate).
The capture setup and one short wire fit in the rest, with about 4.9 ns of
slack. Each ``dout`` bit may drive at most 27.56 fF. 100 µm of met3 at maximum
RC with one flop input already takes 25.5 fF, so every used ``dout`` pin is
registered within 50 µm of the pin, with no logic between. The SRAM views are
typical only, so every SRAM figure is an estimate.

In run route-10 the worst setup path at the slow corner and the worst hold
path at the fast corner pass through no SRAM. The most heavily loaded read
data pin, ``u_xy_10.u_sram/dout0[21]``, drives 25.52 fF at the slow corner. Its
margin to the limit is an estimate, since the limit comes from the typical
view.

14.2 Ports and crossings
------------------------

The port budgets are given in the following table. The driver of every input is
``sky130_fd_sc_hd__buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Load
   * - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``func``
     - 5.0 ns
     - 5.0 ns
     - 5 fF
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``func``
     - 10 ns
     - 10 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 10 ns
     - 10 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``func``
     - 6.25 ns
     - 6.25 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - 10 ns
     - 10 ns
     - 10 fF

``smp_ready``, ``cmd_valid``, ``cmd_data`` and ``scan_out`` leave from
registers. In functional mode the chains are idle: the tester holds
``scan_in`` and ignores ``scan_out``, and each scan port keeps half a period
of its chain's clock, so that the flow repairs hold from ``scan_in`` and every
port stays constrained. Paths between ``clk_core`` and ``clk_link`` are bounded to one core
period, 12.5 ns, so that the bits of a Gray pointer arrive within one period of
each other and every FIFO word has settled before its pointer arrives. The
reset pins are bounded to 6.25 ns, half a core period, so that an assertion
reaches every cleared register in the same cycle.

Run route-10 meets every port budget at sign-off. Its worst setup path and its
worst hold path both run between registers (sections 14.4 and 14.5). The
sample stream's worst slacks are +0.187 ns for setup at the slow corner, from
``smp_valid``, and +0.077 ns for hold at the fast corner, from ``smp_data``.

14.3 Transition
---------------

The transition limits are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Nets
     - Base
     - ECO
   * - Core nets
     - 1.2 ns
     - 0.9 ns
   * - Macro ``addr`` and ``wmask0`` pins
     - 1.2 ns
     - 0.9 ns
   * - Other macro inputs
     - 0.5 ns
     - 0.5 ns

The macro view gives the ``addr`` and ``wmask0`` pins a 0.04 ns limit that no
cell meets. Only those pins are listed as macro pins and held to the
constraints' transition limit instead. The view gives the other macro inputs
(``csb0``, ``web0``, ``din0``, ``clk0``, ``csb1`` and ``clk1``) no limit of
their own, and its default of 0.5 ns applies to output pins only. The
run-time copies of the view that the flow and sign-off read therefore give
each of those inputs a limit of 0.5 ns, so that every repair stage and
sign-off's electrical check hold them to it at every corner.

The base revision of run route-10 was built and signed off with these
limits: sign-off's electrical check passes at every corner in both modes,
and no macro input other than ``addr`` and ``wmask0`` exceeds 0.5 ns (worst
0.401 ns at the slow corner, on ``din0``, with sign-off's parasitics). The
worst transition at the slow corner is 1.167 ns by sign-off, on
``u_focus_0.u_sram/addr0[6]``, against the base limit of 1.2 ns; the
ECO census reads 1.180 ns on an input of a placement buffer
(``place53266/A``) with the same parasitics. The layouts of
release 1.0 (runs route-9 and eco-4) were signed off with the other macro
inputs held to 1.2 and 0.9 ns. Route-9's final layout has 106 of them over
0.5 ns at the slow corner (worst 1.075 ns) and 21 at the typical corner, by
the flow's extraction, and eco-4 has not been measured against that limit.
The ECO revision of run eco-9 on route-10 has none of them over 0.5 ns at
any corner (worst 0.399 ns at the slow corner, by a query of every such pin
on sign-off's parasitics). The nets that exceed the ECO limit are counted
in section 14.5.

14.4 Logic depth
----------------

At the slow corner with 5% derates a full adder takes about 1.2 ns. The carry
save tree of a 24 by 24 multiply reduces 24 rows to 2 in 7 levels, about
8.4 ns of the 12.1 ns left after uncertainty. The remaining 3.7 ns must hold
the partial-product gates, the 48-bit carry-propagate adder and the register
overhead, which is too little to close with margin. Each such multiply is
therefore two stages. Placed WNS at the slow corner must be within 0.6 ns of zero before
routing starts.

At the sign-off of run route-10 the worst setup slack at the slow corner is
+0.033 ns, from ``u_raymodel.op_1[10]`` to ``u_raymodel.u_unit_0.sum[26]`` in
``func``, and no endpoint fails in either mode at any corner. The worst path
is therefore the first stage of a multiply in the ray model, which ends in a
carry-save pair.

14.5 Hold and the ECO revision
------------------------------

Hold is timed with 40 ps of uncertainty at the base and 60 ps at the ECO, at
the slow corner and the fast corner. Hold buffers stay under 8% of the cell
area. The ECO runs as a script on the routed base database. The clock tree,
macros, flops and scan chains stay fixed, and at most 1,200 cells are added and
400 moved. The base flow therefore leaves free area in the macro channels,
kept by soft blockages, for the ECO's 20 ps of extra hold uncertainty and
0.9 ns transition limit.

Transition is repaired with a 20% margin, to 0.96 ns, at placement and on the
global routes. After detailed routing the repair round repairs transition to
a 30% margin, 0.84 ns, below the ECO limit, but only when a pin exceeds a
limit on the extracted wires, since any change sends the block through a
whole-block route. Hold is repaired with a 50 ps margin at the
clock-tree stage and on the global routes, and with 30 ps after detailed
routing. In run route-10 no pin exceeded a limit after routing, so the round
repaired no transition, and the worst pin ended above 0.96 ns (section 14.3).

The hold and ECO figures of run route-10 are given in the following table. The
last two rows measure the base layout against the ECO limits on the sign-off's
parasitics, and show the transition work left to the ECO.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Figure
     - Run route-10
     - Target
   * - Hold buffers at the final stage
     - 164 cells, 1,642 µm², 0.20% of cell area
     - Under 8% of cell area
   * - Worst hold slack, ``func``, ff
     - +0.045 ns, ``u_bicubic.g_bank[2].product_focus[10]`` to the scan data
       input of ``u_focus_1.dout1[14]``
     - 0 ns or more
   * - Worst hold slack, ``shift``, ff
     - +0.045 ns, the same path as in ``func``
     - 0 ns or more
   * - Hold endpoints under 20 ps of slack, every corner
     - None, the worst +44.6 ps at ff
     - 20 ps more at the ECO
   * - Nets over 0.9 ns, in each mode
     - 121 (451 pins) at ss, none at tt or ff
     - 0.9 ns at the ECO

Release 1.0's ECO revision, on route-9, was signed off on run eco-4. Its stage repaired hold with
80 ps of margin on route-9's extracted wires and repaired transition on the
nets over 0.75 ns there, at twice the estimate's wire capacitance, and then
routed the whole block. The route left one short, one array path at
-0.003 ns and 4 pins over 0.9 ns (run eco-3). A second stage on the routed
database sized 9 cells, moved 5 of them and routed 30 nets again over the
kept wires. The figures of run eco-4 at sign-off are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Figure
     - Run eco-4
     - Target
   * - Cells added, moved
     - 721 (and 190 antenna diodes), 313
     - At most 1,200 and 400
   * - Hold buffers at the final stage
     - 159 cells, 1,592 µm², 0.19% of cell area
     - Under 8% of cell area
   * - Worst hold slack with 60 ps, ff, both modes
     - +0.062 ns, ``u_bicubic.col_first[2]`` to the scan data input of
       ``u_output.command_x[17]``
     - 0 ns or more
   * - Worst setup slack, ``func``, ss
     - +0.032 ns, ``u_raymodel.op_1[10]`` to ``u_raymodel.u_unit_0.carry[33]``
     - 0 ns or more
   * - Pins over 0.9 ns, every corner
     - None
     - 0.9 ns at the ECO

The ECO stage of the present flow routes only the nets that it changed and
the kept nets over its cells. After its transition and setup repair it
repairs hold again, with the same 80 ps margin on the placement estimate
that those repairs use, since on route-10 that estimate read -0.080 ns at
ff on 4 endpoints after them. There the second repair adds 20 cells, and
the estimate then reads +0.083 ns at ff and +0.001 ns of setup at ss (run
eco-8). On route-10 the stage reached its end in run eco-9 (commit
1ddd65d), and that ECO revision is not signed off: at sign-off, setup is
-0.044 ns at ss on 2 endpoints, 6 pins are over 0.9 ns (worst 1.044 ns)
and the route left 31 markers and 16 shorts between nets in the densest part of
the logic band. Hold passes with 60 ps (+0.029 ns at ff by the final
stage), and no SRAM input other than ``addr`` and ``wmask0`` is over
0.5 ns.

14.6 IR drop
------------

The static IR drop is at most 3% per rail, 48 mV at 1.60 V, with each macro
taken at 5 mW (40 mW for all eight). The analysis feeds the met5 straps only at
their west and east ends (section 12.4).

The sign-off of run route-10 took the workload's power at the typical corner,
97.97 mW, of which 67.35 mW is in the SRAMs. The worst static drop is 0.36%
(6.54 mV) on VDD and 0.35% (6.28 mV) on VSS, both at ``u_xy_01``. The SRAM
power is that of the typical view with 5 mW added to each macro, so the power
and both drops are estimates. The block uses 12% of the 3% limit, and the
share left to the chip's grid is given in the integration notes, section 3.3.

15. Accuracy
============

The figures below come from ``model/sweep.py``, run with its defaults from the
repository root (``python3 model/sweep.py``). It uses the calibration tables of
``model/calibration.py``, with exact trig tables, a y axis stretched by 0.02%
and smooth asymmetric residuals. It solves targets over 41 by 41 angle pairs
across the whole field, −0.46875 to 0.4375 rad on each axis, at five heights from −80000 to 80000 LSB
(±10 mm at d = 500 mm). The converged angle of each point is the centre of the
limit cycle of steps 8 to 16, and the exact focus is L + f evaluated at θ3. The
script printed these lines.

::

    field           -0.46875 to 0.4375 rad, z -80000..80000 LSB, 41x41 points
    command error   0.312 LSB at theta_x -0.4688 theta_y 0.4148 z 0
    focus error     0.125 LSB at theta_x -0.4688 theta_y 0.4148 z -40000
    limit cycle     2 angle LSB peak to peak after 8 steps
    SWEEP PASS

The results against their limits are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Mirror command after three steps, worst error
     - 0.312 command LSB
     - 1 command LSB
   * - Focus command formed at θ2 with the first-order term, worst error
     - 0.125 focus LSB
     - 1 focus LSB
   * - Limit cycle of the converged angle
     - 2 angle LSB peak to peak
     - None

Three steps therefore come within one command LSB of the converged result over
the swept field and z range, and the focus command with its first-order term
is within one focus LSB of L(θ3).

The supported geometry of section 6 comes from ``model/geometry.py``, run with
its defaults from the repository root. It finds the range of d + z in which
no intermediate value can wrap, from the model's own arithmetic at the
saturated angles: the largest in-step position is D11 at θx = θy = −0.5 rad,
and the largest gain product is r12 at 0 rad. It then solves the same 41 by
41 field at the corners of the supported range and beyond it, and counts the
points whose command or focus value after three steps is more than 1 LSB from
the model's result with no wrap. The script printed these lines, among
others.

::

         e    lowest   highest
         0     185.4     708.7
        20     175.6     691.2
    supported d + z 200 to 680 mm, |z| up to 10 mm, e up to 20 mm
    margin          14.6 mm low at e 0 mm, 11.2 mm high at e 20 mm
      d+z     d    z    e  wrapped    off  silent   command   focus  region
      680   670  +10   20        0      0       0     0.188   0.125  supported
      200   190  +10    0        0      0       0     0.625   0.125  supported
      696   686  +10   20        1      1       0  2844.250   7.906  outside
      540   500  +40   15        0      7       0     1.375   0.375  outside
      910   900  +10   15      784    779      72 14924.312 2097151.906  outside
    GEOMETRY PASS

Every corner of the supported range passes with no wrap. Outside it, errors
start at 695.5 mm at e = 20 mm and z = +10 mm, and z beyond ±10 mm breaks the
1 LSB limit without any wrap. The bounds assume tables with exact secants
near ±0.5 rad. The 11.2 mm margin covers secants up to about 1.6% larger.
