=======================
Dibba-FCE design review
=======================

The plan of Dibba-FCE was reviewed before any design work by working concrete
cases through it, and it was corrected for every fault found. R1 to R13 are
the faults of that review, and C1 to C6 are further cases settled in the
specification. Bench runs are named by their ``test=`` plusarg. The cases are
listed in the following table, with the fix or the reason for none and the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A write that carries its data in x alone (24 bits) can never set bits
       31:24 of a table word, for example 0x01234567 written to a tan entry.
     - Serious
     - Write data is {y[7:0], x}. Read data returns as 32 bits in
       ``cmd_data[31:0]``, with the address in the focus field.
     - ``test=pattern_ones``, ``test=pattern_zeros`` and ``test=pattern_walk``,
       each pattern written to every word of the eight macros and to every
       register and read back, then samples with the loaded tables
   * - R2
     - A target in grid cell 0 needs row −1, which a bit-select address turns
       into row 31 at the far edge of the field. Cells 30 and 31 read rows 0
       and 1 in the same way, about 18% of the grid area.
     - Serious
     - The outer ring of nodes is support only. The field is cells 1 to 29,
       and the cell index is clamped to that range.
     - ``test=cases``, cells 0, 1, 29, 30 and 31 on each axis and the four
       corners, with a grid whose opposite edges differ
   * - R3
     - At trig index 255 the upper neighbour is the first sec entry, and sec
       at 511 wraps to tan 0. A target beyond the field wraps the index, and
       the solver diverges with no status.
     - Serious
     - The angle is saturated after θ0 and after every step, so that the
       index stays within 0 to 254. The table span leaves margin for the
       overshoot of θ0.
     - ``test=cases``, index 253 to 255 and 0 to 1, targets at full scale in
       x, y and z
   * - R4
     - With the FIFO write at edge 49, a late link phase and a late
       synchronizer resolution put the transfer 57.0 core cycles after
       acceptance. At the nominal clocks every sample sees one phase, so a
       bench would report the port latency as constant.
     - Serious
     - The reply is registered into the FIFO at edge 46, which is the constant
       latency. The port latency with ``cmd_ready`` high is 50.8 to 54.0 core
       cycles and is not constant.
     - ``test=workload`` and ``test=link_phase``, both printing
       ``FIGURE latency_cycles``, and the sign-off ``goals`` check of the
       largest against 56
   * - R5
     - An inverse Jacobian formed by a series from the step's own tables is
       ready at about step cycle 12, and back substitution chains two more
       products, so a step takes 15 to 17 cycles. Weights formed from t, t²
       and t³ reach the lanes at cycle 7.
     - Serious
     - One layer of products, Δθy = r22 · eY and Δθx = r11 · eX − g · eY.
       r11 and r22 are refreshed from the previous step's tables (step 1 from
       θ0 by a series), and g uses the step's own tables with r12 held. The
       weights of quad 0 are ready by cycle 2. The specification carries the
       cycle table.
     - ``model/sweep.py``, an assertion that the angle register loads every
       13 cycles, and the latency runs of R4
   * - R6
     - With ``cmd_ready`` low, a link reset alone empties the FIFO while a
       sample is still in the core pipeline. Its reply lands after the reset,
       and every later word is off by one. The credits either never return or
       return while the stale word lands.
     - Serious
     - The link reset, synchronized into ``clk_core``, raises ``core_hold``,
       which clears every pipeline valid bit and the in-flight count in one
       core cycle. ``smp_ready`` stays low until both sides are out of reset.
     - ``test=link_reset``, ``cmd_ready`` low, 1 to 5 packets outstanding,
       reset at every core cycle from 0 to 47 after an acceptance, at 145 ns
   * - R7
     - ``rst_core_n`` falling 0.2 ns before a ``clk_link`` edge during a
       transfer clears the command port flops asynchronously with skew, so the
       serializer can take ``cmd_valid`` high with some ``cmd_data`` bits
       already cleared. The mirror case tears the ``smp_ready`` handshake.
     - Serious
     - A reset clears asynchronously only the port register of its own
       domain. Its effect on the other domain passes a two-flop synchronizer
       there and acts on that domain's clock. ``cmd_data`` and the FIFO
       entries have no reset.
     - ``test=resets``, a monitor that the command ports change only
       after a ``clk_link`` rise and ``smp_ready`` only after a ``clk_core``
       rise, apart from the clear by the own reset, with each reset swept in
       1 ns steps across one period during a transfer
   * - R8
     - A core reset whose asynchronous clear lands within the 0.103 ns setup
       of a port 0 write changes the address or write enable at the macro and
       corrupts a word that must survive the reset.
     - Minor
     - The registers that drive macro inputs have no reset.
     - ``test=pattern_ones``, ``test=pattern_zeros`` and ``test=pattern_walk``,
       a core reset at every cycle of a write frame, then a read-back of the
       whole macro
   * - R9
     - Step 3 forms L and the focus residual at θ2 while the mirror commands
       use θ3, so the focus command can be off at the field edge.
     - Minor
     - The output stage adds the first-order term of L from θ2 to θ3. The
       worst error is 0.125 focus LSB.
     - ``model/sweep.py``, focus error
   * - R10
     - Only the ``addr`` and ``wmask0`` pins carry the 0.04 ns slew limit.
       Listing the other macro inputs as exceptions would loosen their 0.5 ns
       limit.
     - Minor
     - Only ``addr`` and ``wmask0`` are listed as macro pins. The view sets
       0.5 ns on the others only as a default, which the timer applies to
       outputs alone, so the run-time Liberty copies of the flow and of
       sign-off give each of them 0.5 ns.
     - ``electrical`` check of sign-off, which reads its copies: passes on
       run route-10's base (worst such pin 0.401 ns at ss); the flow's repair
       in every stage. On the ECO revision of run eco-9 a query of every
       such pin on sign-off's parasitics finds none over 0.5 ns (worst
       0.399 ns at ss), and its electrical check failed on 6 other pins
       only
   * - R11
     - The sign-off utilization counts the keep-out as core, so it reads
       about 42% where the plan's definition reads 45%.
     - Minor
     - No change to the definition, because the keep-out cannot take cells.
       Both figures are stated, and the project's script computes the plan's.
     - CI floorplan check script, compared with the ``signoff`` figure in the
       run record
   * - R12
     - The macro channels were 50 µm, and the kit's notes give 60 µm between
       SRAMs for clean routing at the channel mouths.
     - Minor
     - 60 µm channels. The rows still end 74 µm short of the keep-out.
     - Global-route overflow at the macro channels in the first placed run,
       and the CI floorplan check script
   * - R13
     - Fed over every met5 strap, the static drop stays under 1%, so the 3%
       check shows nothing about the grid.
     - Minor
     - The IR analysis feeds the met5 straps only at their west and east ends.
     - ``signoff`` ``ir`` check with those feed points
   * - C1
     - A target at 0.43 rad on both axes lies in cell 29, but θx0 falls in
       cell 30. A range status taken from the θ0 clamp flags this valid
       sample as out of range.
     - Serious
     - Fixed. The range status comes only from θ3 outside the field or a
       clamped focus command, never from θ0 or an intermediate clamp.
     - ``test=cases``, bit-exact status at cells 1 and 29
   * - C2
     - A core reset clears the write pointer while replies are queued and
       before the link side is held. The read pointer then lags a write
       pointer that moved back, and an old reply is sent as a new one.
     - Serious
     - Fixed. The link side discards while it sees ``core_hold``, with its
       read pointer following the synchronized write pointer. The write
       pointer is changed only while the link side discards.
     - ``test=resets``, a core reset alone in mid-traffic and at every
       nanosecond of a reply's crossing, and the ``signoff`` ``crossings``
       check
   * - C3
     - An asynchronous core reset clears the select and address logic in front
       of the macro input registers between edges, so a table write in
       progress loads a mix of old and new bits and writes a wrong word.
     - Serious
     - Fixed. All core logic that feeds macro inputs is reset synchronously
       from a synchronized copy of the reset, and the macro input registers
       have no reset.
     - ``test=pattern_ones``, ``test=pattern_zeros`` and ``test=pattern_walk``,
       a core reset at each cycle of a write frame, then a read-back
   * - C4
     - After ``rst_link_n`` falls the core accepts packets until the
       synchronized reset lowers ``smp_ready``, and those packets get no
       reply.
     - Minor
     - Settled. Packets accepted before ``smp_ready`` falls are discarded, and
       no reply appears for them. Lowering ``smp_ready`` at once would need
       the link reset to act asynchronously in the core domain, which R7 rules
       out.
     - ``test=link_reset``
   * - C5
     - Clamping only the cell index keeps the target's own fraction, so a
       target outside cells 1 to 29 is interpolated at an unrelated point of
       the edge cell, with wrong residuals.
     - Serious
     - Fixed. The fraction is clamped with the index, to 0 at the low end and
       to full scale (0x3FFF) at the high end.
     - ``test=cases``, cells 0, 30 and 31 on each axis
   * - C6
     - The plan did not say which reset restores the registers, so a link
       reset alone could keep or lose a loaded geometry.
     - Minor
     - Settled. Only ``rst_core_n`` restores the registers. ``rst_link_n``
       leaves them unchanged, and SRAM contents survive both.
     - ``test=backpressure``, the registers read back after a link reset alone
       and after a core reset alone

Later changes
=============

Changes to the design after the RTL freeze are reviewed in the same way and
listed here as L1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The even-row bicubic lanes select their focus word with copies of
       ``row_first[0]`` of their own, meant to keep the shared bit's fanout
       off the lane products. The copies were loaded from the same input in
       the same cycle as ``row_first``, so synthesis merged all three into
       one register, and the lane products started from the shared bit
       again: 0.32 ns short at the slow corner on the global routes of run
       route-7.
     - Timing
     - Fixed (commit 826a930). Lane copy n loads from ``row_first[0]`` in
       step cycle n + 1, which synthesis cannot merge with ``row_first`` or
       with the other copy. Both copies hold their value before the first
       lane clock of step cycle 3, and ``row_first`` does not change within
       a step, so every lane product sees the same select as before. No
       port value changes.
     - The bench (all 14 items), coverage and the mutant draw, unchanged;
       the ``signoff`` ``equiv`` and ``rtl`` checks on run route-8; the two
       registers in route-8's synthesized netlist

Incremental ECO route
=====================

The plan to route the ECO revision incrementally (release 1.1) was reviewed
against its budgets and limits before any flow ran. The findings are listed
here as E1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A fixed goal for ``nets_rerouted`` with no basis would pass a route
       that moved thousands of unchanged nets.
     - Serious
     - The goal is the ECO stage's own selection before routing plus a
       quarter for the router, with its derivation in the ECO revision's
       limits: 2,752 changed nets (the count of release 1.0's stage,
       confirmed) and 2,273 kept nets over changed cells, 6,281 in all.
     - The selection of run eco-5. Sign-off's ``nets_rerouted`` was not
       reported on eco-9 before its run ended (its stages routed 6,306 and
       then 1,038 nets again, so it is likely over the goal), and was never
       run on eco-4.
   * - E2
     - Routes over kept wires met DRT-1231 on unchanged clock leaf buffers
       in run route-6, with a tenth of this ECO's nets released.
     - Serious
     - Every route holds every routed net as fixed shapes, so that the
       router builds no access point on a held pin. A DRT-1231 retry
       releases signal nets only, in at most three rounds. The whole-block
       route of release 1.0 stays the fallback.
     - The first route sessions of run eco-5, and the three route sessions
       and the fix stage's route of run eco-9, none of which met DRT-1231.
   * - E3
     - Setup of +0.032 ns is less than the shifts seen between estimate and
       route, and a retry that reroutes clock leaf nets moves clock
       arrivals that the frozen check does not see.
     - Serious
     - Held clock nets are checked opcode for opcode when given back. A
       clock net keeps its wire unless it runs over a changed cell's pin or
       a new diode, a diode round takes its wire off or adds a diode to it,
       or the fix stage finds a marker within 3 µm of one of its pins; such
       a net is routed again and its arrivals can move (run eco-9: 64 clock
       nets over changed cells, 21 and 12 whose wires the diode rounds of
       the ECO and fix stages took off, 16 at markers). The fix stage stays
       after the route.
     - Open: the comparison of every register's clock arrival at ss and ff
       with the base (scripts/clock_regions.tcl with a reference) was not
       run on eco-9's final database.
   * - E4
     - ``make signoff`` in one piece does not fit a session.
     - Serious
     - ``make -j2 signoff`` runs the base's views and sign-off beside the
       ECO stages, and the ECO's route is incremental.
     - Runs eco-5 and eco-9 (the base's sign-off beside the ECO stage).
       The one-piece clean run has not been made; at 8 threads it takes
       about eight and a half hours.
   * - E5
     - An edit of flow/round.tcl, flow/round_route.tcl or flow/stage.tcl
       reruns the base's routing and may change its layout.
     - Serious
     - The ECO's routing lives in files of its own (flow/eco_common.tcl,
       flow/eco_route.tcl, flow/eco_hold.tcl); the base's inputs are
       unchanged since release 1.0.
     - Run eco-5's base rebuild, which repeats route-9's stage reports, with
       the checksums of its final DEF and netlist in its record.
