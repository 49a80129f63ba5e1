==================================================================
Run eco-7: the ECO on route-10 with the central band released
==================================================================

Eco-7 is the ECO stage on run route-10's final database at 8 threads, with
two changes made after run eco-6's held routes failed to converge. Its
repair and selection are eco-6's. Its route did not converge either, and
the ECO revision on route-10 is not signed off.

Changes
=======

Commit 46d85ba: after the global route, every kept signal net with a wire
in the window x = 750 to 1,100 µm, y = 900 to 1,000 µm is released and
routed again over its global route of before the round. Eco-6's markers
lay in the 50 µm squares of that window, and most were met1 and met2
shorts between two released nets, so the changed nets there lacked room
that only the held nets could give up. The window releases 1,464 nets::

    report: eco cells added, resized, moved or turned 1119, nets on them or with changed pins 2399
    report: eco kept nets over changed cells routed again 2113
    report: eco clock nets over changed cells, kept 62
    report: eco nets without wires after the global route 4513, not released by the stage 1: {u_raymodel.lever_e\[11\]}
    report: eco kept nets in the window 750 900 1100 1000 um routed again 1464, nets without wires 5977

Commit f549aea: a marker round also releases the clock nets that the
markers name (the nets near a marker are still signal nets only), and a
route session accepts a clock net without a wire if a round released it.

First route
===========

The first route, with 123,869 nets held, took 99 minutes (5,932 s) for
passes 0 to 20, against eco-6's 54, and ended with 49 markers against
eco-6's 86:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each pass
   * - 0 to 9
     - 26,529, 15,412, 14,606, 5,347, 2,847, 1,528, 1,095, 916, 874, 769
   * - 10 to 20
     - 511, 268, 244, 185, 156, 129, 99, 108, 70, 50, 49

Of the 49 markers, 32 named a clock net: 0.14 µm squares on met1 where a
held clock leaf wire runs over the pin of a changed cell, in and outside
the window (for example ``clknet_leaf_185_clk_core_regs`` over
``_178968_``, one of the 62 clock nets that the stage reports over changed
cells and keeps). Only 6 were shorts between two released nets. The stage
of commit 46d85ba then released 529 nets in its first marker round, which
left the clock nets held, and this route session was stopped.

First marker round
==================

The first marker round was continued by hand, since a second full run of
the stage (about two hours to this point) did not fit the session. An ad
hoc script read the database that the first route session had written
after releasing the round's 529 nets, took the wires off the 16 clock nets
that the 49 markers name (among them ``delaynet_6_clk_core`` and the leaf
nets of four clock gates), wrote the state and the database again, and
ran the stage's route loop from its second session. This is the database
that commit f549aea's first marker round writes, but a run of ``make eco``
at that commit has not been made, so this is stated as equivalent by
reading, not shown.

The second session held 129,301 nets and took 80 minutes (4,783 s)::

    report: eco detailed route took 4783 s, DRC markers 75
    report: eco marker round 2 for 75 markers, 610 nets routed again

Its violations after each pass were 8,384, 4,500, 4,125, 1,526, 889, 591,
492, 431, 337, 312, 281, 225, 205, 180, 95, 93, 92, 100, 91, 89 and 75.
The clock shorts were gone (5 of the 75 markers name a clock net), but
41 markers were shorts between two released nets and 20 between a
released net and a held one. 45 of the 75 lay between x = 750 and 900 µm
and y = 900 and 950 µm, 27 of them in the square x = 850 to 900 µm. The second marker
round was stopped as it started.

Cause
=====

Inside the window every signal net was free and only the clock and supply
nets were held, yet the router could not fit the released nets in the
lower half of the window (x = 775 to 900 µm, y = 920 to 950 µm, where 53
of the 93 markers after pass 15 lay). The incremental global route had no
overflow there (the stage allows none), which points to a shortage of pin
access on met1 and met2 that its capacity model does not see. Cell area
alone does not predict it: by eco-6's count the square x = 850 to 900 µm,
y = 900 to 950 µm holds 64.6% after the ECO's placement, and the square
north of it, at 83.1%, had 3 of the first route's 49 markers. The held
route therefore fails here with three different releases: every net held (eco-6: 73 markers after pass 23),
rounds of 3 µm around the markers (eco-6: 86, 72, 106), and the central
band released with the marker clock nets (eco-7: 49, then 75).

Route with only the clock nets held
===================================

The stage's last step, which no run had reached, was tried on the
database that the second session wrote (with the second round's 610 nets
already released), again by hand with the stage's route loop, for
information only. It held the 988 clock nets and left every signal wire to
the router. Its violations after passes 0 to 8 were 11,942, 6,737, 6,010,
4,092, 2,713, 2,317, 1,823, 1,635 and 1,361, at about 9 minutes a pass, and
it was stopped during pass 9 so that the session could land. After pass 5,
all but one of the 2,317 violations lay between x = 500 and 1,250 µm and
y = 750 and 1,000 µm, the same part of the band and the rows south of it.
At that pace it would not end within a session's remaining hours, and it
gives no count of changed nets yet.

State after the run
===================

Stopped with no ECO revision routed. The state file lists 6,171 nets
routed again, within the ``nets_rerouted`` goal of 6,281, but no route
with those nets converged. The base revision is unchanged: commit
f549aea changes flow/eco_common.tcl and flow/eco_route.tcl, which are
inputs of the base's fix stage, and that stage ended with no marker on
route-10, so the change does not alter it; its stamp was written again by
hand, as for commit efe60b9 (run eco-6), so that route-10's layout and
sign-off were kept.

Not done
========

- The ECO revision on route-10: a converged route, the fix stage, the
  final stage, the GDS, its views and the whole ECO sign-off.
- ``make eco`` at commit f549aea in one piece.
- The route with only the clock nets held, which the stage runs after its
  marker rounds, was only tried for nine passes (above). How many nets it
  changes against the ``nets_rerouted`` goal is not known.
