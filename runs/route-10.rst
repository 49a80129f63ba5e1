=========================================================
Run route-10: the base with 0.5 ns on the SRAM inputs
=========================================================

Route-10 rebuilds the base revision from synthesis with the flow of commit
23325ab, in which the SRAM inputs that have no limit of their own are held
to 0.5 ns. Beside it, route-9 was rebuilt from the same synthesis with the
flow of commit b237545 (the base flow of route-9, unchanged) in a clone of
the repository, to measure it against the new limit. Both ran at 8 threads
on one machine from an empty build folder, started together.

The miss
========

The specification (section 14.3) gives every macro input other than
``addr`` and ``wmask0`` a transition limit of 0.5 ns in both revisions. The
kit's SRAM view gives ``csb0``, ``web0``, ``din0``, ``clk0``, ``csb1`` and
``clk1`` no ``max_transition`` of their own. Their only limit is the
library's ``default_max_transition : 0.5``, which the timer applies to
output pins alone. The constraints set only the design-wide limit (1.2 ns in
the base, 0.9 ns in the ECO revision), so the repair of every stage and
sign-off's electrical check held these pins to that. Earlier records show
such pins above 0.5 ns: ``u_focus_1.u_sram/csb1`` at 1.221 ns in route-7,
and ``u_trig_x.u_sram/din0[15]`` at 3.044 ns at ss in eco-1.

The fix
=======

scripts/make_views.sh writes two Liberty copies of each SRAM view. Both give
each input group without a limit of its own ``max_transition : 0.5``. The
flow's copy also drops the 0.04 ns limit of ``addr`` and ``wmask0`` as
before; sign-off's copy keeps it, and both sign-off configurations name it
for every corner under ``[[macro]]``. The script checks every input group of
each copy and fails on the kit's own view::

    make_views: csb0 has 0 limits (), wanted 0.5
    make_views: din0 has 0 limits (), wanted 0.5
    make_views: clk1 has 0 limits (), wanted 0.5
    ...

With the flow's copy, a one-gate case in ``sta`` (a ``buf_1`` driving every
input of one macro, ss cells) reports ``csb0``,
``csb1``, ``web0`` and every ``din0`` bit against 0.50, and ``addr`` against
the constraints' 1.20. ``signoff run --early`` on route-10's placement and
the CI steps pass with the new configuration.

Route-9 measured
================

The clone's synthesis equals route-10's (the same netlist checksum), so the
new limit changes nothing before placement. The clone's detailed-route
stage ended after 160 minutes (85 in run eco-5, with the machine to itself).
Its database before the repair round was measured with the flow's extraction
at each corner (flow/extract.tcl, written by the repair round's first
session) and a short query of the slew at every SRAM input, run by hand and
not kept. The worst pin of each group at the slow corner:

::

    sram_slew: ss_100C_1v60 csb0    worst 0.695 ns at u_xy_00.u_sram/csb0
    sram_slew: ss_100C_1v60 csb1    worst 0.467 ns at u_focus_0.u_sram/csb1
    sram_slew: ss_100C_1v60 din0    worst 1.091 ns at u_xy_01.u_sram/din0[26]
    sram_slew: ss_100C_1v60 web0    worst 0.772 ns at u_focus_0.u_sram/web0
    sram_slew: ss_100C_1v60 clk0    worst 0.077 ns at u_xy_01.u_sram/clk0
    sram_slew: ss_100C_1v60 over 0.5 ns by pin: din0 101 csb0 3 web0 2

The pins over 0.5 ns are given in the following table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over 0.5 ns
     - Worst
   * - ss
     - 106 (101 ``din0``, 3 ``csb0``, 2 ``web0``)
     - 1.091 ns, ``u_xy_01.u_sram/din0[26]``
   * - tt
     - 24 (``din0``)
     - 0.658 ns
   * - ff
     - 0
     - 0.438 ns

This is route-9's layout before its repair round, which routed the whole
block again and raised the worst ``addr`` pin from 0.988 to 1.118 ns by
sign-off. Route-9's final database was not reached in this session: its
repair round was stopped with route-10's. The released base therefore
misses the limit on about a hundred pins at the slow corner, but the exact
figure on route-9 itself, by sign-off's extraction, is not measured. eco-4
was not rebuilt.

Route-10
========

Route-10's placement, scan, clock tree and global route met the same
targets as route-9's, with different figures since every repair now holds
the SRAM inputs to 0.5 ns (the slew margin of the stages leaves 0.4 ns):

::

    report: scan cells 127022 area 753698 um2
    report: cts clk_core slow setup WNS -0.109 ns TNS -0.391 ns (12 failing endpoints)
    report: groute overflowing routing cells after repair 0
    report: groute clk_core slow setup WNS 0.012 ns TNS 0.000 ns (0 failing endpoints)
    report: groute clk_core fast hold worst 0.056 ns TNS 0.000 ns (0 failing endpoints)
    report: groute cells 129385 area 814566 um2

The stage times are given in the following table, against run eco-5's
rebuild of route-9, which had the machine to itself.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-10 (min)
     - eco-5 (min)
   * - Placement
     - 31
     - 28
   * - Clock tree
     - 26
     - 13
   * - Global route and its repair
     - 9 and 31
     - 17 and 15
   * - Detailed route
     - 196 (first route 96, diode rounds 56 and 42)
     - 85

The detailed-route stage ended with no marker and one antenna net, which the
repair round takes up, as in route-9:

::

    report: route antenna violations after the first route 112
    report: route antenna violations after diode round 1 14 (route 3372 s)
    report: route antenna violations after diode round 2 1 (route 2502 s)
    report: route DRC markers 0
    report: route clk_core slow setup WNS -0.292 ns TNS -0.467 ns (2 failing endpoints)
    report: route clk_core fast hold worst -0.135 ns TNS -1.865 ns (36 failing endpoints)

The setup and hold misses are those of the flow's own estimate before the
repair round, whose purpose they are (route-9's stage ended at -0.198 ns
setup and -0.120 ns hold). Measured as route-9's was, on the flow's
extraction of the same database, no SRAM input is over 0.5 ns at any
corner:

::

    sram_slew: ss_100C_1v60 csb0    worst 0.396 ns at u_xy_00.u_sram/csb0
    sram_slew: ss_100C_1v60 csb1    worst 0.320 ns at u_trig_x.u_sram/csb1
    sram_slew: ss_100C_1v60 din0    worst 0.402 ns at u_xy_01.u_sram/din0[27]
    sram_slew: ss_100C_1v60 web0    worst 0.350 ns at u_focus_1.u_sram/web0
    sram_slew: ss_100C_1v60 clk0    worst 0.075 ns at u_xy_00.u_sram/clk0
    sram_slew: ss_100C_1v60 pins 460, pins other than addr and wmask0 over 0.5 ns: 0

The pins over 0.5 ns are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Route-9, pins over
     - Route-9, worst
     - Route-10, pins over
     - Route-10, worst
   * - ss
     - 106
     - 1.091 ns
     - 0
     - 0.402 ns
   * - tt
     - 24
     - 0.658 ns
     - 0
     - 0.254 ns
   * - ff
     - 0
     - 0.438 ns
     - 0
     - 0.178 ns

The worst ``addr`` pin, held to 1.2 ns, is 1.109 ns at ss
(``u_focus_0.u_sram/addr0[6]``), against route-9's 0.988 ns at the same
stage.

Not done
========

The repair round's first session read route-10's routed block on the flow's
extraction at the three corners. It found no pin over its slew or load
limit, and a setup miss that its repair estimate closes:

::

    report: route_extracted clk_core slow setup WNS -0.145 ns TNS -0.736 ns (14 failing endpoints)
    report: route_extracted clk_core fast hold WNS -0.009 ns TNS -0.009 ns (1 failing endpoints)
    report: route_extracted pins over the slew limit 0
    report: repair_estimate clk_core slow setup WNS 0.060 ns TNS 0.000 ns (0 failing endpoints)

The clone's round printed route-9's figures (``route_extracted clk_core slow
setup WNS 0.056 ns``, as in the record of route-9).

Route-10's repair round was stopped 6 minutes in, and the clone's 38
minutes in, since neither could end before the session did (route-9's round
took 91 minutes in eco-5 with the machine to itself). Route-10's final
stage, GDS and sign-off were not reached, and the ECO revision was not built
on it. The repair round routes the whole block again, so the figures above
may still move; sign-off's electrical check on the final layout decides. Route-9's
final database and eco-4 were not measured against the new limit.
