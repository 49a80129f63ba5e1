=========================
Release 1.0: release bars
=========================

Release 1.0 delivers both revisions: the base revision of run route-9 and
the ECO revision of run eco-4. This record gives the release runs of both
sign-off configurations. The rebuild from a clean checkout that goes with
them is run clean-2 (runs/clean-2.rst).

Release runs
============

``signoff run signoff/dibba_fce.toml --release`` and ``signoff run
signoff/dibba_fce_eco.toml --release`` ran in the working checkout, whose
build folder held route-9's base layout and eco-4's ECO layout, each at
8 workers and with an output folder of its own. The base run started with
the files of commit 279c0c9 (seconds before that commit was made), the ECO
run at commit b7c8453, which adds only the records and documents of run
eco-4. They ran there and not in the clean
checkout because the lock check compares the project with the locked
limits beside the working checkout, which a clone has not. The clean
checkout's build gave the same layouts: the base bit for bit in run clean-1,
the ECO revision's final DEF and netlist with the same checksums in run
clean-2.

::

    signoff 1.6d: dibba_fce (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 519 s
    PASS  slack        45 of 45 items passed, 520 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  lvs          11 of 11 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dibba_fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: dibba_fce_eco (block, sky130hd)
    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own
    PASS  electrical   19 of 19 items passed, 344 s
    PASS  slack        45 of 45 items passed, 345 s
    PASS  frozen       6 of 6 items passed, 388 s
    PASS  routing      6 of 6 items passed, 711 s
    PASS  lvs          11 of 11 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dibba_fce_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of the two runs are those of the sign-offs before them: setup
+0.069 ns and hold +0.021 ns for the base, setup +0.032 ns and hold
+0.062 ns (with 60 ps) for the ECO revision, 97.88 and 97.93 mW.

Both reports give ``release: true`` and nothing not run. The base run took
30 minutes and the ECO run 34, partly side by side. The record check
compares each revision's figures with runs/signoff.csv (route-9's and
eco-4's recorded rows) and passes on all 20. Not applicable in both: no
committed view is listed for the rebuilt check, no macro is a hardened
block of the project (levels), and the configurations list no fault of
their own; the base has no frozen table.

The ECO configuration's limits file is the project's own, as the lock
check's note says: the locked limits are the base revision's, and the
ECO's limits are those of the base with the changes that the integration
notes list in section 7.
