===================
Dibba-FCE interface
===================

1. Ports
========

``dibba_fce`` takes target points and configuration packets on a 96-bit
valid/ready sample stream in the ``clk_core`` domain, and returns one 64-bit
reply word for each of them on a valid/ready command stream in the
``clk_link`` domain. Packet and reply formats, the number formats and the
solver are defined in the Dibba-FCE specification, sections 2 to 6. The
reference model ``model/fce_model.py`` (function ``process``) gives the
expected reply of every packet bit for bit. The ports are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``clk_core``
     - in
     - 1
     - Clock
     - Core clock, 80 MHz, 25 MHz in ``shift``
   * - ``clk_link``
     - in
     - 1
     - Clock
     - Link clock, 50 MHz, asynchronous to ``clk_core``, 25 MHz in ``shift``
   * - ``rst_core_n``
     - in
     - 1
     - Asynchronous
     - Core reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - Asynchronous
     - Link reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - Sample stream valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk_core``
     - Sample stream ready, from a register, 0 in reset
   * - ``smp_data``
     - in
     - 96
     - ``clk_core``
     - {tag[23:0], z[23:0], y[23:0], x[23:0]}
   * - ``cmd_valid``
     - out
     - 1
     - ``clk_link``
     - Command stream valid, from a register, 0 in reset
   * - ``cmd_ready``
     - in
     - 1
     - ``clk_link``
     - Command stream ready
   * - ``cmd_data``
     - out
     - 64
     - ``clk_link``
     - {status[3:0], focus[19:0], y[19:0], x[19:0]}, from registers, defined
       only while ``cmd_valid`` is 1
   * - ``scan_en``
     - in
     - 1
     - Static
     - 1 in ``shift``, scan select and clock gate test enable
   * - ``test_mode``
     - in
     - 1
     - Static
     - 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - Shift clock
     - Chains 0 to 6 on ``clk_core``, chain 7 on ``clk_link``
   * - ``scan_out``
     - out
     - 8
     - Shift clock
     - Chain outputs, meaningful in ``shift`` only

In the functional mode ``scan_en`` and ``test_mode`` are 0.

Each clock may run at any frequency up to its nominal one, with no phase
relation between them. ``clk_link`` must run at 3 MHz or faster, and
``clk_core`` at least as fast as ``clk_link``. Bounds given in clock periods
or edges hold at every such pair of frequencies. Figures in ns, and the
latency window of section 3.2, hold at the nominal frequencies.

2. Sample stream
================

2.1 Transfers
-------------

A packet is transferred at a rising edge of ``clk_core`` at which
``smp_valid`` and ``smp_ready`` are both 1. ``smp_data`` is sampled only at
that edge, and the engine places no condition on ``smp_valid`` or ``smp_data``
at other edges. ``smp_ready`` does not depend on ``smp_valid`` within a cycle.

``smp_ready`` is 1 at every ``clk_core`` edge at which all of these hold:

* ``rst_core_n`` is released, a falling ``rst_link_n`` has not yet reached the
  core (section 6.6), and the effects of both resets have cleared (section 7).
* The frame of the last transfer has reached its cycle 39, so that transfers
  are at least 40 ``clk_core`` cycles apart. A core reset ends the frame, and
  a link reset alone does not.
* Fewer than 4 credits are in use, counting the replies held in the
  crossing's four entries and the packets between transfer and their reply
  (section 6.5). The reply on offer in the output register no longer holds a
  credit. A word's credit is free from the third ``clk_core`` edge after the
  ``clk_link`` edge at which the word leaves the crossing for the output
  register, or the fourth after a late synchronizer resolution.

Once 1, ``smp_ready`` stays 1 until a transfer or a reset. It falls after
every transfer. Every kind of packet takes a full 40-cycle frame and one
credit.

2.2 Changes between edges
-------------------------

``smp_ready`` changes only just after a rising edge of ``clk_core``, with one
exception. It falls at once, without a clock edge, when ``rst_core_n`` falls.
``rst_link_n`` never changes it between ``clk_core`` edges.

3. Command stream
=================

3.1 Transfers
-------------

A reply word is transferred at a rising edge of ``clk_link`` at which
``cmd_valid`` and ``cmd_ready`` are both 1. Once ``cmd_valid`` is 1, it stays
1 and ``cmd_data`` stays unchanged until the transfer, except when a reset
withdraws the word (section 7). Queued words are shown back to back, one per
``clk_link`` cycle while ``cmd_ready`` is 1. ``cmd_ready`` may change at any
edge, and ``cmd_valid`` does not depend on it within a cycle.

``cmd_valid`` and ``cmd_data`` change only just after a rising edge of
``clk_link``, with one exception. ``cmd_valid`` falls at once, without a
clock edge, when ``rst_link_n`` falls. ``rst_core_n`` never changes a command
port between ``clk_link`` edges.

3.2 Reply rules
---------------

Every accepted packet returns exactly one reply word, in acceptance order. The
only exception is a packet discarded by a reset (section 7), which returns no
word at all. The reply is a command for a sample, a write acknowledge, read
data or an error word, with the fields given in the Dibba-FCE specification,
section 5.2.

The reply is registered into the crossing exactly 46 ``clk_core`` cycles after
the transfer edge of its packet. With ``cmd_ready`` held at 1, the reply is
transferred 50.8 to 54.0 ``clk_core`` cycles after its packet, and never later
than 56. The figure depends on the phase of ``clk_link`` and is not constant.
At other frequencies the reply is transferred 3 to 5 ``clk_link`` periods
after it is registered into the crossing, and one period later after a late
synchronizer resolution.

4. Registers and address map
============================

4.1 Address map
---------------

Writes and reads carry a 12-bit word address in tag[11:0], and tag[21:12] must
be 0. The access of each address range is given in the following table. Every
grid, focus and trig word is 32 bits and is read back exactly as written.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Address
     - Target
     - Access
     - Reset
   * - 0x000 to 0x3FF
     - XY residual banks ``u_xy_00`` to ``u_xy_11``
     - Read, write
     - Not reset
   * - 0x400 to 0x5FF
     - Focus residual banks ``u_focus_0``, ``u_focus_1``
     - Read, write
     - Not reset
   * - 0x600 to 0x605
     - Registers
     - Read, write
     - ``rst_core_n``
   * - 0x606
     - ``ID``
     - Read
     - Constant
   * - 0x607 to 0x7FF
     - Unmapped
     - None
     - None
   * - 0x800 to 0x9FF
     - Trig table ``u_trig_x``
     - Read, write
     - Not reset
   * - 0xA00 to 0xBFF
     - Trig table ``u_trig_y``
     - Read, write
     - Not reset
   * - 0xC00 to 0xFFF
     - Unmapped
     - None
     - None

SRAM words have no defined value until written.

4.2 Registers
-------------

The registers are 24 bits wide, as listed in the following table. A read
returns {8'b0, value} in data bits 31:0, and a write ignores data bits 31:24.
Their meaning and format are given in the Dibba-FCE specification, section 6.
Commands are defined for d + z from 200 mm to 680 mm, z within ±10 mm and e
(``SEP``) up to 20 mm, where d is ``DIST`` and z the sample's height. Other
settings are not supported.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 22 32

   * - Address
     - Name
     - Access
     - Reset value
     - Reset value, hex
   * - 0x600
     - ``DIST``
     - Read, write
     - 4000000
     - 0x3D0900
   * - 0x601
     - ``SEP``
     - Read, write
     - 120000
     - 0x01D4C0
   * - 0x602
     - ``INV_X``
     - Read, write
     - 243255
     - 0x03B637
   * - 0x603
     - ``INV_Y``
     - Read, write
     - 261788
     - 0x03FE9C
   * - 0x604
     - ``FOCUS_BASE``
     - Read, write
     - 4000000
     - 0x3D0900
   * - 0x605
     - ``CONV_LIMIT``
     - Read, write
     - 2048
     - 0x000800
   * - 0x606
     - ``ID``
     - Read
     - 16572417
     - 0xFCE001

Only ``rst_core_n`` returns the registers to their reset values.
``rst_link_n`` leaves them unchanged.

5. Errors
=========

An error is answered with an error word (status 1100, the focus field
{8'b0, tag[11:0]}, x and y fields 0) and changes nothing. The error cases are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Packet
     - Outcome
   * - Reserved kind (tag[23:22] = 11), any other bits
     - Error word
   * - Write or read with tag[21:12] not 0
     - Error word
   * - Write or read to 0x607 to 0x7FF or 0xC00 to 0xFFF
     - Error word
   * - Write to ``ID`` (0x606)
     - Error word, ``ID`` unchanged
   * - Sample with any x, y, z
     - Never an error, the range status bit marks a target outside the field

6. Requests that meet
=====================

6.1 A write and samples in flight
---------------------------------

A write affects exactly the samples accepted after it, for registers and
tables alike. A sample accepted before the write uses the old contents, even
while it is still in flight when the write is accepted. The write takes place
in its own frame, after the previous sample has finished its table reads and
before the next packet can be accepted.

6.2 A read and a write of one word
----------------------------------

Reads and writes are served in packet order. A read accepted after a write of
the same word returns the written value, and a read accepted before it returns
the old value. Of two writes to one word, the later one stays.

6.3 The two ports of one macro
------------------------------

Writes and reads use port 0 only, in cycle 9 of their own frame, when no
sample is reading any macro. By schedule, port 1 is therefore never addressed
to a word that port 0 writes. The solver reads two different words on ports 0
and 1 of a focus or trig macro in the same cycle, and the order of two reads
is free.

6.4 A reset against a transfer
------------------------------

A sample transfer needs ``smp_ready`` at 1, which is 0 from the moment
``rst_core_n`` falls. If ``rst_core_n`` falls within the setup window of an
edge at which a transfer was offered, whether the source counts a transfer is
undefined, and the packet is discarded either way, so no reply appears for it.

If ``rst_link_n`` falls within the setup window of a ``clk_link`` edge at which
a word is offered with ``cmd_ready`` at 1, the receiver may take the word or
not. That word is never shown again. A core reset never changes the command
ports between ``clk_link`` edges, so a word being transferred is taken whole.

A write discarded by a reset takes effect either in full or not at all,
depending on where the reset falls in its frame. A register write cut short by
``rst_core_n`` leaves the reset value.

6.5 ``cmd_ready`` held low
--------------------------

With ``cmd_ready`` held at 0, the engine accepts packets until one reply is on
offer at ``cmd_data`` and 4 more are waiting in the crossing or on their way to
it, so at most 5 packets are outstanding. ``smp_ready`` then stays 0. Nothing is lost. When ``cmd_ready`` rises, the waiting replies are
transferred in order, and ``smp_ready`` rises again once a credit has returned
across the crossing. The 40-cycle interval is kept at every ``clk_link``
frequency allowed in section 1.

6.6 A link reset alone
----------------------

``cmd_valid`` falls at once and stays 0 until the release. ``smp_ready`` falls
at most 1 ``clk_link`` plus 5 ``clk_core`` periods (82.5 ns) after
``rst_link_n`` falls. Until then it may also rise. Packets accepted before
``smp_ready`` falls are discarded, including those accepted after
``rst_link_n`` fell, and no reply appears for them. Registers and SRAM
contents are unchanged, so samples accepted after the release use the same
configuration.

6.7 A core reset alone
----------------------

``smp_ready`` falls at once. The command stream may still transfer words for
at most 2 ``clk_core`` plus 4 ``clk_link`` periods (105 ns) after
``rst_core_n`` falls, and ``cmd_valid`` is 0 after that until new replies
arrive. The words transferred in that time are an in-order prefix of the
replies still outstanding, with no gap. No reply of any other packet accepted
before the reset appears. The registers return to their reset values, and SRAM
contents are kept.

6.8 Both resets
---------------

When both resets are asserted, every effect of sections 6.6 and 6.7 applies,
and ``cmd_valid`` falls at once. Registers return to their reset values, and
SRAM contents are kept. ``smp_ready`` rises only after both are released.

7. Resets
=========

Each reset must be held low for at least 6 ``clk_link`` periods plus 2
``clk_core`` periods, which is 145 ns at the nominal clocks. The figure is derived in the Dibba-FCE
specification, section 10.3, and holds for either reset alone and for both
together.

The bounds after a release are given in the following table, for a reset held
at least for that length. A packet offered from the first cycle after the
release is accepted at the first edge at which ``smp_ready`` is 1, and is
processed normally.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Release
     - ``smp_ready`` rises
   * - ``rst_core_n`` alone
     - At most 6 ``clk_core`` periods (75 ns) after ``rst_core_n`` rises
   * - ``rst_link_n`` alone
     - At most 4 ``clk_link`` plus 5 ``clk_core`` periods (142.5 ns) after
       ``rst_link_n`` rises, or at edge 39 of the last transfer's frame if
       that is later
   * - Both
     - The later of the two bounds

In ``test_mode`` the reset synchronizers are bypassed, and these bounds do not
apply.
