==================================================
Run route-9: route-8's block with the repair round
==================================================

Route-9 continued run route-8's build (the RTL of commit 826a930, the same
synthesis, placement, scan, clock tree and global routes) from the
detailed-route stage on, with the flow of commit dceb98a. All stages ran at
8 threads from the project folder by ``make repair``, then ``make final gds
picture``; the sign-off ran beside the ECO stage.

The change
==========

Route-8's repair round had stopped at its placement check (DPL-0011,
DPL-0033) on ``ANTENNA_3055``, a diode standing between the tie cells
``u_focus_0.u_sram_48`` and ``u_focus_0.u_sram_49`` inside their padding.
Commit 3667bb0 set the padding in the detailed-route stage, and the rerun
stopped again at the same check. A probe on that stage's first routed
database found the cause: ``repair_antennas`` legalizes its new diodes
around the locked cells without their padding, and gives them the status
FIRM; the detailed placer, run on those diodes alone with every other cell
locked, keeps the padding and moved the one diode 2.8 µm out of the gap.
``repair_antennas_locked`` (flow/round.tcl, commit dceb98a) now does that
after every diode round, in the detailed-route stage and in the repair
round, and then runs the placement check.

Detailed-route stage
====================

::

    report: route antenna violations after the first route 112
    report: route antenna violations after diode round 1 9 (route 795 s)
    report: route antenna violations after diode round 2 4 (route 569 s)
    report: route DRC markers 0

The first round placed 204 diodes, of which one moved (2.8 µm, the diode
between the two tie cells); the second placed 39 and moved none. The stage
took 62 minutes.

The post-route repair round
===========================

On the kit's extraction at the three corners, the routed block met every
limit of the base revision, so the round repaired no slew or load. Its hold
repair, with the flow's 30 ps margin over the constraints' 40 ps
uncertainty, changed 2 nets, and 4 nets broke the antenna rule, so the
round took every signal wire off and routed the whole block:

::

    report: route_extracted clk_core slow setup WNS 0.056 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted clk_core fast hold WNS 0.021 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted pins over the slew limit 0
    report: repair nets changed 2, nets over the antenna rule 4
    report: repair detailed route took 2355 s
    report: repair diode round 1 for 50 nets, diodes on 64 nets
    report: repair diode round 2 for 10 nets, diodes on 10 nets
    report: repair diode round 3 for 1 nets, diodes on 2 nets
    report: repair antenna rounds 3, nets over the antenna rule 0
    report: repair DRC markers 0
    report: repair cells added 120 (diodes 119), removed 0, resized 0, moved 0

The whole-block route found 50 antenna nets, three diode rounds brought
them to none, and the router left no marker. The round took 81 minutes, of
which 39 went to the first route.

Final stage
===========

::

    report: final clk_core slow setup WNS 0.069 ns TNS 0.000 ns (0 failing endpoints)
    report: final clk_core fast hold WNS 0.022 ns TNS 0.000 ns (0 failing endpoints)
    report: final pins over the slew limit 0
    report: final cells 128923 area 802959 um2
    report: final hold buffers 112 area 1121 um2 (0.14% of cell area)

The picture is runs/route-9.png.

Sign-off
========

The whole ``signoff run signoff/dibba_fce.toml -j 12 --record`` ran on this
run's layout at commit dceb98a in 44 minutes. It wrote this run's figures
to runs/signoff.csv:

::

    SIGNOFF FAIL dibba_fce (not signed off): 28 passed; failed: antenna;
        not applicable: frozen, rebuilt, levels, faults, record
    pass setup/func/ss_100C_1v60: 0.06917 ns, smp_valid to u_ingress.inflight[1]$_SDFF_PP0_/D
    pass hold/func/ff_n40C_1v95: 0.021394 ns, smp_data[2] to u_ingress.pkt_x[2]$_DFFE_PP_/D
    pass hold/shift/ff_n40C_1v95: 0.030068 ns, scan_in[2] to u_trig_x.addr1_q[1]$_DFF_P_/SCD
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_focus_0.u_sram/addr0[5] 1.118 ns (at most 1.2)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_xy_11.u_sram/dout0[17] 26.75 fF (at most 27.56)
    pass slew/func/tt_025C_1v80 (clocks): 100.5 ps (at most 150); 0 of 3687 pins over
    pass port_skew/func/ss_100C_1v60/clk_core: 0.21346 ns (at most 0.5)
    pass antenna nets: 0 nets break an antenna rule
    fail pending/*: nothing fails under the pending row dibba_fce:antenna: remove the row
    pass ir drop/VDD: 0.36339 % (at most 3)
    pass lvs top/dibba_fce: compared 556722 instances, 131610 nets and 188 ports
    PASS lock, drc (density not checked), lvs, routing, equiv, rtl, gatesim, bench,
        coverage, mutants, clocks, sdc, constrained, exceptions, crossings, goals,
        slack, electrical, placement, grid, macros, power, parasitics, corners

Every check on the design passes in both modes at every corner. The one
failure is the pending row for the antenna nets, which no longer fail; the
row was removed from signoff/pending and the whole run was made again
without ``--record`` (section Second sign-off run).

The worst transition rose from route-8's 0.991 ns to 1.118 ns at ss, on an
SRAM address pin after the whole-block route; the base revision's limit is
1.2 ns, and the ECO revision's 0.9 ns is the ECO stage's work.

Own checks and hand-off views
=============================

On the final database: scripts/check_hold_clock.tcl passes (112 hold
buffers, 0.14% of cell area; the 32 macro clock pin checks within -0.056 to
+0.153 ns); scripts/check_scan_shift.sh passes (8 chains, 96 bits through
each); the four-state check passes on the final netlist (1,053 checks of
``smp_ready`` and ``cmd_valid``). ``make handoff REVISION=base`` wrote the
GDS, abstract LEF, both netlists, the SDC of each mode and the Liberty view
and SPEF of each corner, each view in a session of its own.

ECO census on the sign-off's parasitics (scripts/eco_census.tcl): 132 nets
(526 pins) over the ECO revision's 0.9 ns at ss in each mode, none at tt or
ff; the worst is ``place56973/A`` at 1.148 ns; by x, 44 nets lie between
1,000 and 1,500 µm, 40 between 500 and 1,000, 19 below 500 and 13 between
1,500 and 2,000. No hold endpoint is under 20 ps at any corner (the worst,
+21.4 ps at ff, lies just above).

Second sign-off run
===================

With the antenna row removed from signoff/pending (which is now empty), the
whole ``signoff run signoff/dibba_fce.toml -j 12`` ran again on the same
layout, without ``--record``, in 43 minutes, beside the ECO stage:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dibba_fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base revision is signed off on this run's layout, built from committed
files. The release bar (``make signoff`` on a clean checkout, then
``signoff run --release``) has not been run.
