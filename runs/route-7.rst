=======================================
Run route-7: the flow of place-3, routed
=======================================

Route-7 rebuilt the block from synthesis on an empty build folder with the
RTL of the freeze (fe32707) and the flow of run place-3 (placement density
target 0.5, slew and load repair on the global routes), plus three changes
made during the run: two to the clock-tree stage and a diode round inside the
detailed-route stage. It was taken to detailed routing and to the final views
without the post-route repair round, and signed off as route-6 was. Its
global-route report gave the reason for the RTL change of run route-8. All
stages ran at 8 threads.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, power grid
     - 3
   * - Placement
     - 19.8
   * - Scan
     - 1.9
   * - Clock tree (second run, see below)
     - 12.8
   * - Global route
     - 16.7
   * - Repair on the global routes
     - 18.8
   * - Detailed route with two diode rounds
     - 79.8 (first route about 48)

Route-6's detailed-route stage took 139.7 minutes beside other runs; this
one ran alone but for a placement of route-8 in its last half hour.

Clock tree
==========

Two causes of route-6's clock misses were found on this run's first
clock-tree database and fixed in flow/cts.tcl before the second (commits
1d69268 and 480bbbe); the first run was stopped in global routing.

- **Macro clock pins.** Route-6's read-port pins of ``u_focus_1`` and
  ``u_xy_11`` took the parent net of the nearest register's leaf, and that
  leaf was a far-sink buffer of the stage's own, so the pins hung on
  ``clkbuf_inner_41_net`` 200 to 510 µm away. Macro pins now take the
  parent of the nearest register among the leaves that the tree builder
  made. scripts/check_hold_clock.tcl on the clock-tree database: all 32
  pin checks pass, within -0.204 to +0.188 ns.
- **Clock-pin slew.** Far-sink buffers were fed from the leaf net itself, so
  the wire out to them stayed on that net: a clk_link leaf
  (``clknet_3_4__leaf_clk_link``, 7 command-port registers) whose far
  buffer stood 1 mm away gave its registers 285 ps of clock slew at the
  typical corner, and ``clkbuf_inner_59_net`` 169 ps on two ``u_trig_y``
  read registers (limit 150 ps). Far-sink buffers are now fed from the net
  above the leaf. On the second clock-tree database the worst register clock
  slew at the typical corner is 98 ps (placement wires).

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, placement wires
     - First run
     - Second run
   * - Worst register clock slew, tt
     - 285 ps
     - 98 ps
   * - clk_core register arrival at ss, mean and range
     - 4.700 ns, 4.389 to 5.275
     - 4.671 ns, 4.244 to 4.999
   * - Setup at ss after the stage's repair
     - -0.364 ns, 142 endpoints
     - -0.604 ns, 23 endpoints
   * - Hold at ff
     - +0.045 ns
     - +0.039 ns

Global route
============

::

    report: groute_setup_2 clk_core slow setup WNS -0.259 ns TNS -2.273 ns (18 failing endpoints)
    report: groute antenna diodes 3242
    report: groute antenna violations after repair 1
    report: groute clk_core slow setup WNS -0.323 ns TNS -3.637 ns (25 failing endpoints)
    report: groute clk_core fast hold worst 0.018 ns TNS 0.000 ns (0 failing endpoints)

Slew and load misses on the global routes: none and one after the new
``repair_design`` step. The worst setup endpoints were no longer in the
multiply-add array but in the bicubic lanes, all ``product_focus`` and
``product_dy`` registers of banks 0 and 1:

::

    u_bicubic.g_bank[1].product_focus[29]$_DFF_P_/D   15.61   15.94   -0.32 (VIOLATED)
    Startpoint: u_bicubic.row_first[0]$_DFFE_PP_
      1.19  5.95 v u_bicubic.row_first[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
      0.40  6.36 v place58839/X (sky130_fd_sc_hd__buf_16)
      0.21  6.56 ^ _118627_/Y (sky130_fd_sc_hd__clkinv_16)
      0.43  6.99 ^ clone60531/X (sky130_fd_sc_hd__clkbuf_16)
      0.30  7.29 ^ place57360/X (sky130_fd_sc_hd__buf_12)
      ... the 16 x 16 lane multiplier to 15.94

The RTL gives each even-row lane a copy of ``row_first[0]`` of its own for
the focus word select (``odd_first``, marked ``keep``), added for this very
path before the freeze. In the synthesized netlist both copies are gone:
``u_bicubic.row_first[0]$_DFFE_PP_`` drives the net
``u_bicubic.g_bank[0].g_even_row.odd_first`` and a buffer makes bank 1's.
The copies were loaded from the same input in the same cycle as
``row_first``, so Yosys merged the three registers into one; the ``keep``
attribute on the wire does not stop that. The fix is an RTL change, made in
commit 826a930 and built in run route-8.

A trial of one more setup pass and hold pass after the diodes, on this
run's ``5_0_groute.odb`` (6 threads, not in the flow), ended worse:
-0.378 ns on 24 endpoints, 3 antenna nets before its second diode repair.
The global-route repair cannot shorten this path, so the trial was not
taken up.

Detailed route and the diode rounds
===================================

The first route ended with no violation after 14 passes (73,989, 51,321,
47,481, 9,117, 1,127, 241, 92, 62, 60, 60, 5, 2, 2, 0) and 117 nets over
the antenna rule. The stage's new diode rounds (commit 2a1a150), every
placed cell locked, each followed by a route in the same session:

::

    report: route antenna violations after the first route 117
    report: route antenna violations after diode round 1 18 (route 919 s)
    report: route antenna violations after diode round 2 5 (route 802 s)
    report: route DRC markers 0

Round 1 placed 216 diodes; its route began at 6,934 violations and ended
at none after 8 passes. Round 2 placed 72 diodes; its route went from 1,865
violations to none in 8 passes. Neither route met DRT-1231 or DRT-0352: routes in the session that
routed the block take the new diodes, where route-3's single round of 3,305
diodes had stopped the router.

Final views without the repair round
====================================

The repair round was not run: the block changes with route-8's RTL, and its
whole-block route would have held the machine. Fill, the final stage
(flow/final.tcl with ``FINAL_INPUT``) and the GDS were made in a folder of
their own, as for route-6. The final stage's figures on the kit's
extraction:

::

    report: final clk_core slow setup WNS -0.200 ns TNS -1.084 ns (11 failing endpoints)
    report: final clk_core typ hold WNS 0.065 ns TNS 0.000 ns (0 failing endpoints)
    report: final clk_core fast hold WNS -0.003 ns TNS -0.005 ns (2 failing endpoints)
    report: final pins over the slew limit 1
    report: final cells 130045 area 819542 um2

The kit's extraction read setup 0.123 ns better than the global routes'
estimate of the same paths' stage (-0.323 ns), where route-6 read 0.246 ns
worse (-0.023 against -0.269 ns).

Own checks on the final database:

- scripts/check_hold_clock.tcl: pass; hold buffers 0.16% of cell area; all
  32 macro clock pin checks within -0.198 to +0.187 ns (route-6: two over
  0.5 ns).
- scripts/check_scan_shift.sh: pass, 8 chains, 96 bits shifted through
  each, on the final netlist.
- scripts/check_four_state.sh on the final netlist: pass, 1,053 checks of
  ``smp_ready`` and ``cmd_valid``.

Sign-off
========

The whole ``signoff run signoff/dibba_fce.toml -D layout=FOLDER -j 6``
ran on the final views from a checkout of commit 9a994dc (the RTL of the
freeze, which this layout was built from), without ``--record``, in 41
minutes. Run from that folder, the tool found no lock to compare (lock:
not applicable); every other check ran.

::

    SIGNOFF FAIL dibba_fce (not signed off): 24 passed; failed: clocks, record;
        open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -0.20007 ns (at least 0), u_bicubic.row_first[0]$_DFFE_PP_/Q
        to u_bicubic.g_bank[1].product_focus[21]$_DFF_P_/D; 11 of 9728 endpoints miss, by 1.084 ns in all
    fail hold/func/ff_n40C_1v95: -0.003001 ns (at least 0), u_bicubic.g_bank[3].product_focus[31]$_DFF_P_/Q
        to u_bicubic.frac_y_held[0]$_SDFFCE_PP0P_/SCD; 2 of 9717 endpoints miss, by 0.005471 ns in all
    fail slew/func/ss_100C_1v60: 1 pins over; worst u_focus_1.u_sram/csb1 1.221 ns (at most 1.2)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_xy_11.u_sram/dout0[31] 33.56 fF (at most 27.56)
    fail nets: 5 nets break an antenna rule: u_focus_1.addr0_q[7] on met1 (ratio 435.85, at most 400.00),
        net42361 on met3 (ratio 511.42), net50808 on met1 (ratio 402.96) and 2 more
    FAIL clocks 16 of 17 items passed
        fail pending/*: nothing fails under the pending row dibba_fce:clocks: remove the row
    FAIL record: cell_area_um2 8.2838e+05 (recorded 8.6251e+05), excepted_endpoints 664 (636),
        power_mw 97.363 (92.017), wire_length_um 4.2519e+06 (4.0287e+06)
    PASS drc 3 of 3 (density not checked), lvs 11 of 11, routing 6 of 6, ir 2 of 2,
        equiv 6 of 6, rtl 7 of 7, gatesim 20 of 20, mutants 2 of 2, coverage 3 of 3

The clock checks pass: every clock pin within 150 ps at tt and the port
skews within their limits; the tool fails the check only because the
pending row of route-6 still stood, and the row has been removed. The
record check compares with route-3's figures in runs/signoff.csv, which
the next whole run with ``--record`` renews.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - route-6
     - route-7
   * - Setup at ss, func
     - -0.269 ns, 17 endpoints
     - -0.200 ns, 11 endpoints
   * - Hold at ff
     - +0.033 ns
     - -0.003 ns, 2 endpoints
   * - Pins over 1.2 ns of slew at ss
     - 50
     - 1
   * - Pins over their capacitance limit at ss
     - 5
     - 2 (SRAM output pins)
   * - Clock-pin slew at tt
     - 218 ps on 4 pins
     - within 150 ps
   * - Antenna nets
     - 108
     - 5
   * - Macro clock pins (own check)
     - 2 over 0.5 ns
     - within -0.198 to +0.187 ns
   * - Cell area, wire length
     - 0.798 mm²
     - 0.828 mm², 4.252 m

ECO census
==========

scripts/eco_census.tcl on the final database with sign-off's parasitics:
113 nets over 0.9 ns at ss in each mode (434 pins, 78 of them in the
band between x 500 and 1500 µm; worst ``u_focus_1.u_sram/csb1`` 1.221 ns),
none at tt or ff; hold endpoints under 20 ps: none at ss or tt, 7 at ff,
all between x 1500 and 2500 µm (worst ``u_bicubic.frac_y_held[0]`` -0.003
ns, then ``u_focus_0.dout0[19]`` -0.002 ns).

The repair round's estimate, and DRT-1231 over kept wires
========================================================

The post-route repair session (flow/repair.tcl of commit 9a994dc) ran on
this run's ``5_route.odb`` in a folder of its own (4 threads), with the
round's ``round_reroute_all`` set to 0 so that the wires of the nets that
it does not change stay, and stopped before its route:

::

    report: route_extracted pins over the slew limit 1
    report: repair pins over the slew limit 1, over the load limit 2
    report: repair_estimate clk_core slow setup WNS 0.037 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate clk_core fast hold WNS 0.033 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate pins over the slew limit 0
    report: repair nets changed 1010, nets over the antenna rule 31
    report: repair global routes of before the round restored on 214 unchanged nets, 128842 unchanged nets kept theirs

In that new session ``check_antennas`` counts 31 nets on the same routes
where the detailed-route stage's session and sign-off counted 5; the cause
was not looked into. Two single-pass routes then ran on the written
database in new sessions (4 threads):

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - ``detailed_route -droute_end_iter 1``
     - DRT-1231 on ``clkbuf_leaf_246_clk_core_regs/X`` at the start of the
       first pass, as in route-6
   * - the same with ``-no_pin_access``
     - the router aborted (an assertion on the pin-access vector in
       ``GuideProcessor::genGuides``, signal 6) before routing

Skipping pin access is therefore no way round DRT-1231; the round keeps
routing the whole block after taking every signal wire off.

What stays open
===============

- Setup in the bicubic lanes, whose cause is the merged register; run
  route-8 builds the RTL change.
- Hold at ff on two scan-input paths by 3 ps, two SRAM output pins over
  their capacitance limit, one slew pin and five antenna nets: the post-route
  repair round's work, not run here.
- The sign-off of a layout from a checkout outside the project folder did
  not compare the lock.
