==========================================================
Run clean-2: make signoff on a clean checkout, ECO half
==========================================================

Clean-2 finishes the ``make signoff`` that run clean-1 began on a clean
clone of the repository, in the same clone and build folder. Clean-1
rebuilt the base from synthesis to GDS (bit for bit route-9's layout),
signed it off with SIGNOFF PASS and was stopped in the ECO stage. The
target's stages rerun only when the content of their inputs changes, so
clean-2 went on from the ECO stage.

Steps
=====

1. At commit fe3abc2, ``make build/eco/6_eco_routed.odb`` ran the ECO
   stage (flow/eco.tcl, unchanged since 1aaf24c) on the clone's base, in
   161 minutes at 8 threads, beside the working checkout's runs. Its
   routed database has the same checksum as eco-3's. The Makefile of
   commit c2ecb69, which splits the ECO recipe so that this target exists,
   was copied into the clone for this step and restored before the next.
2. The clone was advanced to commit 279c0c9 (fix stage, ECO sign-off
   record, no pending row; no input of the ECO stage differs) and
   ``make signoff`` ran to its end: no base stage ran again; the fix stage
   took 43 minutes with the same report as eco-4's (9 resized, 5 moved,
   4 diodes, 30 nets routed again, 0 markers, 0 antenna nets), then the
   final stage, the GDS, ``make handoff`` for both revisions and
   scripts/signoff.sh.

The ECO revision's final DEF and netlist have the same checksums as
eco-4's, and its Liberty view at ss is the same file. The two ECO GDS files
differ only in their 496 date records (a record-by-record comparison, not
kept); every other record of the 17,961,353 is the same.

Sign-off and own checks
=======================

scripts/signoff.sh ran both whole sign-offs and the own checks:

::

    SIGNOFF PASS dibba_fce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    === signoff, base revision: pass
    SIGNOFF PASS dibba_fce_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    === signoff, ECO revision: pass
    === scan shift, base: pass
    check_hold_clock: pass  hold buffers 112, 1121 um2, 0.14% of cell area 811002 um2 (limit under 8.0%)
    === hold buffers and macro clocks, base: pass
    === four-state reset check, base netlist: pass
    census: func ss_100C_1v60: 132 nets over 0.9 ns transition (526 pins), 0 hold endpoints under 20 ps
    === ECO census, base: pass
    SCAN PASS: 8 chains, 96 bits shifted through each
    check_hold_clock: pass  hold buffers 159, 1592 um2, 0.19% of cell area 824399 um2 (limit under 8.0%)
    === hold buffers and macro clocks, eco: pass
    FOUR-STATE PASS: 1053 checks of smp_ready and cmd_valid
    === four-state reset check, eco netlist: pass
    census: func ss_100C_1v60: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps
    census: shift ff_n40C_1v95: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps
    === ECO census, eco: pass
    === four-state reset check, RTL: pass
    signoff.sh: every check passed

The ECO revision's census gives 0 nets and 0 endpoints in both modes at
every corner; the base's gives route-9's 132 nets at ss (the work that the
ECO did), none at tt or ff. The ``make signoff`` of step 2 took 131
minutes and ended with exit code 0.

The lock check is not applicable in the clone, which has no locked limits
beside it; in the working checkout it passes (run eco-4 and the release
runs, runs/release-1.rst). The record check passed in both sign-offs
against runs/signoff.csv of commit 279c0c9. The base sign-off took 29
minutes and the ECO sign-off 32.
