=====================================================================
Run eco-8: the ECO route's lost wires and its second hold repair
=====================================================================

Eco-8 covers the work on the ECO stage after a ``make -j2 signoff`` from a
clean checkout of commit 015234e stopped in that stage, reported from two
machines. Nothing in it reached a routed ECO revision, and the ECO
revision on route-10 is still not signed off. All runs here are at commit
6c12c04 or later, on a machine whose build folder began empty, so the base
was rebuilt from synthesis beside them (below).

The stop
========

The reported output of ``make -j2 signoff`` at 015234e, which exited
with 2::

    Error: eco_route.tcl, 53 eco_route: clock net clknet_leaf_345_clk_core_regs has no wire
    report: eco_placed clk_core slow setup WNS -0.018 ns TNS -0.029 ns (3 failing endpoints)
    report: eco_estimate clk_core typ hold WNS -0.010 ns TNS -0.019 ns (2 failing endpoints)
    report: eco_estimate clk_core fast hold WNS -0.080 ns TNS -0.168 ns (4 failing endpoints)
    Error: eco.tcl, 274 eco: route session 6 failed with code 1, see build/eco/reports/6_eco_route6.log
    make: *** [Makefile:318: build/eco/6_eco_routed.odb] Error 1

With three marker rounds allowed, route session 6 is the first session
after the route with only the clock nets held (session 5). Session 5 held
every clock net that had a wire and gave each back checked opcode for
opcode, so its route could not take a clock wire off. Between its route
and session 6 it could only meet DRT-1231, whose retry releases signal
nets alone, or end its route and make a diode round. At 015234e the diode
round released the nets of its new diodes and the signal nets over them,
and nothing else. Any other net that the round's repair took the wire off
stayed without a wire and unreleased, and session 6 refused to hold a
clock net without a wire. The session logs of that run are not on this
machine, so which step of the repair took that clock net's wire off is
not known (see the test below, where it took off only its diode nets'
wires).

The two ``eco_estimate`` hold lines are the stage's estimate after its
transition and setup repair; the stage repaired no hold after that repair.

Changes
=======

- Commit 6c12c04: the diode round of a route session (``eco_diode_round``)
  releases the nets of its new and moved cells, the signal nets over those
  cells, and every net that had a wire before the repair and has none
  after it, clock nets included, and reports each group. Each route
  session releases and reports any net of two or more pins without a wire
  that no round released, when it starts and before it writes its
  database, and so does the antenna repair on the global routes before
  the first route. The last session stops if a net of two or more pins is
  left without a wire. The fix stage releases the clock nets of a marker
  that names only clock nets instead of stopping.
- Commit cace9d0: the stage repairs hold once more after its
  transition and setup repair, on the same placement estimate and with the
  same 80 ps margin, and reports ``eco_resized`` before that repair.

Test of the wire checks
=======================

``make check-eco-wires`` (scripts/eco_wires_test.tcl) read the rebuilt
base's first detailed route, build/dibba_fce/5_route_first.odb (112 nets
over the antenna rule, written before the detailed-route stage's diode
rounds), with the 2,238 cells of the central band x = 750 to 1,100 µm,
y = 900 to 1,000 µm left free to move. Every expectation held::

    eco_wires_test: pass eco_unreleased_nets lists the two nets taken off: _000000_ clkbuf_macro_u_xy_10_u_sram_clk0_net
    eco_wires_test: pass check_wired fails on nets without wires: eco_test: 2 nets of two or more pins have no wire after the route: _000000_ clkbuf_macro_u_xy_10_u_sram_clk0_net
    report: eco_test diode round: diodes on 139 nets, cells moved 0:
    report: eco_test diode round: wires taken off by the repair 139, clock nets among them 1: clknet_3_6_0_clk_core_regs
    report: eco_test diode round: nets routed again 525
    eco_wires_test: pass every net that lost its wire is returned by the diode round (missed: )
    eco_wires_test: all expectations hold

At the flow's 10% ratio margin the repair found 139 nets and took the
wires off exactly those 139, its diode nets, and moved no cell, with the
band's cells free or (a second run) every cell free. On this database the
diode round of 015234e would have released the same nets, so the step that
left session 6's clock net without a wire was not reproduced. A copy of
the test whose diode round drops one net from its release failed on that
net (``missed: net54741``). At a 90% margin the repair found 11,000 nets,
inserted 53,839 diodes and failed the placement check (DPL-0033), so the
test keeps the flow's margin.

Trials of the stages on the rebuilt base's detailed route
=========================================================

Route-10's final database was not yet rebuilt, so the stages were tried on
the detailed-route stage's databases at 4 threads, beside the rebuild.

The ECO stage on 5_route_first.odb stopped at its global route with
``eco: clock net clknet_4_2__leaf_u_bicubic.lane_clk changed``, at the
stage of 015234e as well. 77 nets of that database, clock nets among them,
still carry the clock tree's non-default rule, which the base's repair
round takes off before the final database; the round's snapshot counts a
net whose rule it takes off as changed. The fix stage stopped the same way
on 5_route.odb. Both were then run on a copy of 5_route.odb with those
rules taken off.

The fix stage with the base's constraints on that copy ran its one route
session to the end (282 s): 3 cells sized for setup, one net over the
antenna rule before routing, whose wire the repair on the global routes
took off and which the stage released (``net53232``), 20 nets routed
again, no marker, no net over the antenna rule, and no net left without a
wire::

    report: fix after the antenna repair on the global routes, nets without wires that no round had released, routed again 1: net53232
    report: fix at the start of the route session, nets without wires that no round had released, routed again 0:
    report: fix detailed route took 154 s, DRC markers 0
    report: fix cells added 1 (diodes 1), removed 0, resized 3, moved 2
    report: fix nets routed again 20

The ECO stage's repair on the same copy, with the second hold repair:

.. list-table::
   :header-rows: 1

   * - Report
     - clk_core fast hold
     - clk_core typ hold
     - clk_core slow setup
   * - eco_placed (after the first hold repair)
     - +0.040 ns
     - +0.146 ns
     - -0.018 ns (3 endpoints)
   * - eco_resized (after transition and setup repair)
     - -0.080 ns (3 endpoints)
     - -0.008 ns (1 endpoint)
     - +0.001 ns
   * - eco_estimate (after the second hold repair, 18 cells)
     - +0.083 ns
     - +0.175 ns
     - +0.001 ns

On 5_route_first.odb the same repair gave -0.040 ns at ff before the
second hold repair, which added 20 cells, and +0.082 ns after it. The
stage then changed 1,142 cells and selected 2,431 changed nets and 2,216
kept nets over changed cells on the copy.

The stage then wrote its global-route database and started its first
route session on the copy, which found no net without a wire unreleased
and held 125,329 nets; it was stopped there, since the copy is not the base
that the ECO revision is built on::

    report: eco nets without wires after the global route 4649, not released by the stage 2: {cfg_din\[10\]} {smp_data[5]}
    report: eco after the antenna repair on the global routes, nets without wires that no round had released, routed again 1: net53232
    report: eco new diodes 206, nets on them or over them that still had wires 2569
    report: eco kept nets in the window 750 900 1100 1000 um routed again 1701, nets without wires 6261
    report: eco at the start of the route session, nets without wires that no round had released, routed again 0:
    report: eco route holds all nets, 125329

On this copy the stage selects 6,261 nets, against the ``nets_rerouted``
goal of 6,281 in the ECO revision's limits.

Base rebuild
============

``make gds picture`` rebuilt the base from synthesis in an empty build
folder at 8 threads, beside the trials above. Commit 6c12c04 changes
inputs of the base's fix stage only (flow/eco_common.tcl,
flow/eco_route.tcl, flow/eco_fix.tcl), and nothing before it. The stages
took: synthesis 2 minutes, placement 22, scan 2.5, clock tree 13, global
route 4.4 and its repair 17, the detailed-route stage 97. Their reports
repeat route-10's where its record gives them: 112 nets over the antenna
rule after the first route, 14 after the first diode round and 1 after
the second, and 129,385 cells of 814,566 µm² after the stage.

The repair round took 90 minutes in one route session with its diode
rounds (146 diodes, 93 nets routed again), and the fix stage, which runs
the changed route session code (commit 6c12c04) on the base, gave
route-10's report line for line: 1 cell sized for setup, 129,228 nets
held, no marker, 1 cell resized and moved, 6 nets routed again, and none
left without a wire. The final stage reads setup +0.033 ns at ss and hold
+0.045 ns at ff, 129,388 cells of 814,611 µm², 164 hold buffers. The
stages took 262 minutes in all, and the final DEF and netlist have
route-10's checksums, so the base is route-10 bit for bit::

    5ceb3d6dc93792cb9a4038207d8692f5  6_final.def
    21983f4759e32d6907d7fcc3b452cce3  6_final.v

``make check-eco-wires`` on this build then passed (all expectations
hold, 64 s).

The ECO stage on route-10's final database
===========================================

``make -j2 signoff`` was then started on this build at commit 0b93e1b.
Its ECO stage repaired route-10 as runs eco-6 and eco-7 did, and its
report before the second hold repair is the reported run's::

    report: eco_placed clk_core slow setup WNS -0.018 ns TNS -0.029 ns (3 failing endpoints)
    report: eco_resized clk_core typ hold WNS -0.010 ns TNS -0.019 ns (2 failing endpoints)
    report: eco_resized clk_core fast hold WNS -0.080 ns TNS -0.168 ns (4 failing endpoints)
    report: eco hold repair after the transition and setup repair added 20 cells
    report: eco_estimate clk_core slow setup WNS 0.001 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core typ hold WNS 0.175 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core fast hold WNS 0.083 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 0
    report: eco cells added, resized, moved or turned 1139, nets on them or with changed pins 2431
    report: eco kept nets over changed cells routed again 2139
    report: eco nets without wires after the global route 4570, not released by the stage 0:
    report: eco nets over the antenna rule before routing 0
    report: eco kept nets in the window 750 900 1100 1000 um routed again 1440, nets without wires 6010
    report: eco at the start of the route session, nets without wires that no round had released, routed again 0:
    report: eco route holds all nets, 123856

Against eco-7 the stage changes 20 cells more (1,139) and releases 6,010
nets (eco-7: 5,977). The stage began at 22:15 and its first route session
at 22:26. That route's violations after passes 0 to 17 were
25,950, 15,381, 14,012, 4,439, 2,297, 1,362, 1,014, 781, 659, 486, 233, 101, 99, 85, 85, 77, 64, 62
(eco-7's first route: 49 markers after pass 20, in 99 minutes). It had
not ended when this session had to land, and it was stopped by the
session's end.

Base sign-off beside it
=======================

The base's part of the same ``make -j2 signoff`` (``make signoff-base``:
hand-off views, ``signoff run signoff/dibba_fce.toml`` at 6 jobs and the
own checks of scripts/signoff.sh) ran beside the ECO stage on this build
and ended with::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dibba_fce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff.sh: every check passed

so the base revision route-10, rebuilt here, is signed off again.

Not done
========

- ``make -j2 signoff`` in one piece, and the ECO stage to its end at the
  present commit, on route-10's final database. The held route's failure
  to converge in the central band (runs eco-6 and eco-7) is unchanged by
  these commits.
- The step that took the wire off ``clknet_leaf_345_clk_core_regs`` in the
  reported run.
- The routed ECO revision's hold, which only its extraction shows.
