====================================================
Run eco-5: the ECO stage routes only what it changed
====================================================

Eco-5 rebuilt the base revision from synthesis on a new machine and ran the
ECO stage of commits f19ba96 to ad899d8 on it, by ``make gds picture`` and
``make eco`` at 8 threads in the project folder. The base's own views and
sign-off (``make signoff-base``) ran beside the ECO stage. The run had not
finished its route when the session that ran it ended, so this record has
no routed ECO revision and no sign-off of one.

Base
====

The base stages took 259 minutes on this machine, against clean-1's 220
(placement 28, clock tree 13, global route 17 and its repair 15, the
detailed-route stage 85 and the repair round 91 minutes), and repeat route-9: every stage report matches route-9's apart from run
times (the first route's 112 antenna violations, three diode rounds in the
repair round, 120 cells added by it), and the final stage reads setup
+0.069 ns at ss and hold +0.022 ns at ff. The final DEF and netlist have
the following checksums, which the next clean run compares with::

    7090a18cac61990116534e469d42f034  6_final.def
    41bf2905ea54d7e3674ff75b39a4df9c  6_final.v

Selection
=========

The stage's repair is release 1.0's, unchanged: 1,300 cells added, resized
or moved, and 2,752 nets on them or with changed pins, the count that
release 1.0's stage wrote (``::round_rerouted 2752``). The stage then
releases the kept signal nets whose met1 wires or vias lie within met1's
spacing of a changed cell's pins or met1 obstruction, where the router
needs room to reach those pins, and keeps every other net's wires and
global routes::

    report: eco cells added, resized, moved or turned 1300, nets on them or with changed pins 2752
    report: eco kept nets over changed cells routed again 2273
    report: eco clock nets over changed cells, kept 71
    report: eco nets without wires before the global route 5025

The 5,025 nets set the goal of ``nets_rerouted`` in the ECO revision's
limits: 5,025 plus a quarter for the router, 6,281.

Incremental global route
========================

The first run of the stage stopped at its first route session, because a
clock net held for the route had no wire::

    Error: eco_route.tcl, 66 eco_hold: clknet_leaf_87_clk_core_regs is special or has no routed wire

``global_route -end_incremental`` takes the wires off every net whose
global route it changes. On the written database 6,327 nets had no wire
where the stage had released 5,025, so the route had taken the wires off
1,302 unchanged nets, 110 of them clock nets. Release 1.0's round never
showed this, since it took every wire off anyway. Detaching the kept wires
across the route (commit 04a400c) made the route treat every net as
changed: it was still routing after 10 minutes, where it had taken under
five, and was stopped. Commit a99f7c9 copies every kept wire before the
route and puts the copy back on each net that the route left without one;
the copies compare equal to the originals opcode for opcode on a small
routed block. ``round_restore_guides`` then gives the nets their global
routes of before.

The third run of the stage stopped at its first route session on
``clkbuf_inner_23_net``, a clock net with a single pin and so no wire to
hold; commit ad899d8 holds only the clock nets that have wires. The
incremental global route also left three port nets (``smp_data[4]``,
``[6]`` and ``[17]``) without wires that the copies did not put back; why
has not been found. The stage now counts them with the released nets::

    report: eco kept wires put back on 1299 nets that the global route took them off
    report: eco nets without wires after the global route 5028, not released by the stage 3: {smp_data[17]} {smp_data[4]} {smp_data[6]}
    report: eco global routes of before the round restored on 1448 unchanged nets, 125464 unchanged nets kept theirs

Route
=====

The fourth run reached its first route session, which holds every routed
net, 124,458 of them as 1,447,007 special boxes (39 s), and routes the
5,028 nets without wires::

    report: eco route holds all nets, 124458
    report: eco_hold held 124458 nets as 1447007 special boxes in 38.7 s

No DRT-1231 was raised: pin access ran on the pins of the routed nets
only. The first pass ended with 20,380 violations, against 584 for the 30
nets of eco-4's fix stage and 83,681 for the whole block in the
detailed-route stage of route-6. With every neighbour fixed, the released
nets compete
only for the room that the stage freed. The counts after each pass were the
following.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 20,380
     - 11,952
     - 11,172
     - 2,220
     - 727
     - 328
     - 231
     - 109
     - 103
     - 92

The session reached the end of its tenth pass about 16 minutes after it
started, so a pass took under two minutes. The count was still falling
when the session that ran the stage had to end, and the route was stopped
there.

If the held route leaves markers, the stage routes again with only the
clock nets held, where the router may move the signal wires near the
markers. Neither that session, the fix stage, the final stage nor sign-off
ran in this session.

Base sign-off beside the ECO stage
==================================

``make signoff-base`` wrote the base's views and ran the whole base
sign-off at 6 cores while the ECO stage ran, and passed::

    PASS  drc          3 of 3 items passed, 2410 s
    SIGNOFF PASS dibba_fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks (scan shift, hold buffers and macro clock pins, four-state
on the netlist) passed, and its census repeats route-9's (132 nets over
0.9 ns at ss, none under 20 ps of hold). Its parasitics gave the clock
tables by region of the specification's section 12.5 and the integration
notes' section 4 (scripts/clock_regions.tcl), whose all-register means are
sign-off's: 4.193, 2.357 and 1.558 ns on ``clk_core`` at ss, tt and ff.

Not run
=======

- The rest of the ECO route, the fix stage, the final stage and the GDS of
  the new ECO revision, and its sign-off with the ``nets_rerouted`` goal.
- Sign-off's ``nets_rerouted`` on eco-4, which needs eco-4's layout (about
  three and a half hours to rebuild).
- The comparison of every register's clock arrival at ss and ff with the
  base's, which needs the new ECO revision's final database.
- ``make signoff`` in one piece on a clean clone.
