====================================
Run eco-1: the ECO stage on route-9
====================================

Eco-1 ran ``make eco`` (flow/eco.tcl of commit dceb98a) on run route-9's
signed-off final database, at 8 threads, beside route-9's sign-off. It is
the ECO revision's first complete build: repair, placement, a route of the
whole block, antenna rounds, fill, the final stage and the GDS. The ECO
revision's whole sign-off then ran on it.

Repair on the base's extracted wires
====================================

The stage read the kit's extraction of the base at the three corners and
timed it with the revision's 60 ps of hold uncertainty and its 0.9 ns
transition limit:

::

    report: eco_base clk_core slow setup WNS 0.069 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_base clk_core fast hold WNS 0.002 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_base pins over the slew limit 526
    [INFO RSZ-0039] Resized 253 instances.
    [INFO RSZ-0038] Inserted 145 buffers in 229 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    report: eco_estimate clk_core slow setup WNS 0.069 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core fast hold WNS 0.011 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 38

Route and final stage
=====================

::

    report: eco detailed route took 3581 s
    report: eco diode round 1 for 52 nets, diodes on 68 nets
    report: eco diode round 2 for 8 nets, diodes on 10 nets
    report: eco diode round 3 for 1 nets, diodes on 1 nets
    report: eco antenna rounds 3, nets over the antenna rule 0
    report: eco DRC markers 0
    report: eco cells added 258 (diodes 111), removed 0, resized 253, moved 106
    report: eco clk_core slow setup WNS -0.460 ns TNS -13.251 ns (73 failing endpoints)
    report: eco clk_core fast hold WNS 0.014 ns TNS 0.000 ns (0 failing endpoints)
    report: eco pins over the slew limit 114

The stage took 101 minutes, 95 of them in routing. Cells added and moved
lie within the revision's goals (1,200 and 400), and the route left no
antenna net and no marker, but the repair made transition and setup worse
than on the base.

Sign-off
========

The whole ``signoff run signoff/dibba_fce_eco.toml -j 12 --record`` ran on
eco-1's layout at commit dceb98a in 38 minutes:

::

    SIGNOFF FAIL dibba_fce_eco (not signed off): 28 passed; failed: slack, electrical;
        not applicable: rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.46025 ns, u_raymodel.path[10]$_DFFE_PP_/Q to
        u_raymodel.u_unit_0.sum[16]$_DFF_P_/D; 73 of 9739 endpoints miss, by 13.25 ns in all
    pass hold/func/ff_n40C_1v95: 0.014955 ns, scan_in[2] to u_trig_x.addr1_q[1]$_DFF_P_/SCD
    fail slew/func/ss_100C_1v60: 114 pins over; worst u_trig_x.u_sram/din0[15] 3.044 ns (at most 0.9)
    fail slew/func/tt_025C_1v80: 30 pins over; worst u_trig_x.u_sram/din0[15] 1.838 ns (at most 0.9)
    fail slew/func/ff_n40C_1v95: 9 pins over; worst u_trig_x.u_sram/din0[15] 1.221 ns (at most 0.9)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst wire61078/X 124.7 fF (at most 81.49)
    pass frozen: ports, pins, pin_order, outline, clock_tree, logic: 0 changes
    pass goals cells_added: 147 (at most 1200); cells_moved: 106 (at most 400)
    PASS lock, drc, lvs, routing, antenna, ir (0.363%), equiv, rtl, gatesim, bench,
        coverage, mutants, clocks, sdc, constrained, exceptions, crossings, goals

Sign-off counts 147 cells added, the stage's 258 less its 111 diodes. Hold
passes with the revision's 60 ps at every corner (+0.015 ns at ff), and the
frozen check finds the clock tree, the logic and the pins unchanged. The
shift mode fails transition the same way. The two failures stand as pending
rows. With ``--record`` the run wrote its figures to runs/signoff.csv.

The own checks pass on eco-1's final database: scan shift through all 8
chains, hold buffers 0.14% of cell area (114), the macro clock pins, and the
four-state check on the final netlist. The ECO census on the sign-off's
parasitics counts 40 nets (114 pins) over 0.9 ns at ss, 13 at tt and 8 at
ff, and no hold endpoint under 20 ps. ``make handoff REVISION=eco`` wrote the
revision's views from this layout.

Cause
=====

The worst paths pass through the repair's new buffers. On
``u_raymodel.path[10]`` to ``u_raymodel.u_unit_0.sum[16]`` (-0.460 ns at
ss), the buffer ``load_slew61108`` is a ``clkbuf_1`` driving 0.109 pF with
a 1.207 ns output transition and 1.197 ns of delay. Of the repair's long-wire
buffers, ``wire61070``, ``wire61075`` and ``wire61078`` are ``clkbuf_1`` as
well, and ``wire61078/X`` reaches 2.28 ns; the worst pin is
``u_trig_x.u_sram/din0[15]`` at 3.04 ns. The resizer worked on the
extracted wires, and every net that it changed lost its extraction, so it
priced those nets with no wire at all (EST-0027, "no estimated parasitics.
Using wire load models"). Its estimate of 38 pins over the limit counted
the old extraction on the driver side of each split net, and so did not
show the problem either.

A probe on route-9's base showed that the resizer refuses extracted and
estimated wires in one session (EST-0104), and that the global routes of
the final database are incomplete for an estimate from them (RSZ-0074). With
the placement estimate of every wire, the same repair inserted 223 buffers
(no ``clkbuf_1``) and resized 279 cells, left no pin over 0.81 ns by the
estimate, and left setup at +0.020 ns by the estimate, which read setup
0.15 ns worse than the extraction on the base. The ECO stage now repairs
hold on the extracted wires and then slew and setup on that estimate
(commit be4f292). That stage has not yet been routed.

The changed stage was run on route-9's base as far as its placement and
incremental global route (a probe that stops before the antenna rounds):

::

    report: eco_placed clk_core slow setup WNS -0.077 ns TNS -0.144 ns (4 failing endpoints)
    report: eco_placed pins over the slew limit 582
    report: eco_estimate clk_core slow setup WNS 0.020 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core fast hold WNS 0.034 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 0
    report: eco cells added 227 (diodes 0), removed 0, resized 291, moved 117

Eco-1's route added 111 diodes to its 147 buffers, so the changed stage is
expected to stay within the goals; whether its routed block meets 0.9 ns
and setup at sign-off is not known until it is routed and signed off.
