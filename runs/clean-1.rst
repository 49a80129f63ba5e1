==========================================
Run clean-1: make signoff, clean checkout
==========================================

Clean-1 ran ``make signoff`` in a new clone of commit be54326 with an empty
build folder, at 8 threads and at a lower scheduling priority than the ECO
runs beside it. Before its ECO stage started, the clone was advanced to
commit f93198e, which changes only the ECO stage, documents and run records;
no input of a base stage differs between the two commits.

Base revision
=============

The base stages took 220 minutes from synthesis to GDS: placement 18,
clock tree 11, global route 16 and its repair 15, the detailed-route stage
73 and the repair round 78 minutes. The build repeats run route-9 exactly.
The synthesized netlist, the final netlist and the final DEF have the same
checksums as route-9's, and every stage report matches route-9's apart from
run times:

::

    report: route antenna violations after the first route 112
    report: route antenna violations after diode round 1 9 (route 890 s)
    report: route antenna violations after diode round 2 4 (route 685 s)
    report: repair DRC markers 0
    report: repair cells added 120 (diodes 119), removed 0, resized 0, moved 0
    report: repair route session 1 ended with code 0 after 4490 s

The whole ``signoff run signoff/dibba_fce.toml -j 6`` then ran on that
build, from the clone, in 30 minutes:

::

    PASS  slack        45 of 45 items passed, 480 s
    PASS  antenna      1 of 1 items passed, 342 s
    PASS  lvs          11 of 11 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dibba_fce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures are route-9's: setup +0.069 ns at ss in ``func``, hold
+0.021 ns at ff in ``func`` and +0.030 ns in ``shift``, IR drop 0.363%,
97.88 mW, 0 DRC and router markers. The record check passed against
runs/signoff.csv. The lock check found no locked limits beside the clone to
compare with, and so counts as not applicable there; route-9's sign-off in
the project's working folder passed it.

Not run
=======

The run was stopped in its ECO stage, after 31 minutes, so that run eco-3
of the changed ECO stage could finish and be signed off in the same
session. The ECO revision, both hand-off views, the ECO revision's sign-off
and the own checks of ``make signoff`` were therefore not run from this
checkout. The build folder is kept, and since each stage reruns only when
its inputs' content changes, ``make signoff`` continues from the ECO stage.
