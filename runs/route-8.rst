=======================================
Run route-8: the RTL change of 826a930
=======================================

Route-8 built the block from synthesis with the RTL of commit 826a930 (the
even-row bicubic lanes' copies of ``row_first[0]`` kept apart, see run
route-7 and README's RTL freeze section) and the flow of run route-7
(commits 480bbbe, 2a1a150 and 9a994dc), in a build folder of its own and
then from the project folder by ``make``. All stages ran at 8 threads;
until route-7's sign-off ended, they shared the machine with it.

Synthesis
=========

The two ``odd_first`` registers are now registers of their own in
``1_synth.v`` (``u_bicubic.g_bank[0].g_even_row.odd_first$_DFFE_PP_`` and
``g_bank[1]``'s); 107,060 cells and 568,060 µm² against route-7's 107,193
and 569,295 µm². The floorplan stage gives the same outline (3,188.26 x
1,781.60 µm).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-8
   * - Placement, setup at ss (placement wires)
     - -0.200 ns, 42 endpoints
     - -0.208 ns, 57 endpoints
   * - Clock tree, setup at ss after its repair
     - -0.604 ns, 23 endpoints
     - -0.279 ns, 4 endpoints
   * - Clock tree, hold at ff
     - +0.039 ns
     - +0.039 ns
   * - clk_core register arrival at ss, mean and range
     - 4.671 ns, 4.244 to 4.999
     - 4.405 ns, 3.974 to 4.690
   * - Global routes, overflowing cells before and after repair
     - 3, 0
     - 6, 0
   * - Global routes after the repair, setup at ss
     - -0.323 ns, 25 endpoints
     - -0.020 ns, 1 endpoint
   * - Global routes after the repair, hold at ff
     - +0.018 ns
     - +0.055 ns
   * - Diodes on the global routes
     - 3,242
     - 2,852
   * - Detailed route: passes of the first route, antenna nets after it
     - 14, 117
     - 10, 112
   * - Diode rounds (diodes, antenna nets after)
     - 216 and 72; 18 and 5
     - 204 and 36; 10 and 4
   * - Detailed-route stage, minutes
     - 79.8
     - 72.5
   * - Router markers
     - 0
     - 0

The first route's violation counts were 75,991, 54,042, 50,460, 9,794,
1,152, 190, 81, 21, 21 and 0; the diode rounds' routes went from 7,051 and
1,625 violations to none.

On the kit's extraction
=======================

Both the final stage (on the routed block with fill, without the repair
round) and the repair session read the same figures on the kit's
extraction at the three corners:

::

    report: route_extracted clk_core slow setup WNS 0.058 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted clk_core typ hold WNS 0.074 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted clk_core fast hold WNS 0.021 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted pins over the slew limit 0
    report: repair pins over the slew limit 0, over the load limit 0

Setup passes at every corner with 58 ps to spare at ss, where route-7 missed
by 200 ps; hold holds at every corner; no pin breaks the slew or load limit.
The bicubic lanes no longer set the worst path.

The post-route repair round
===========================

``make repair`` (flow/repair.tcl of commit 9a994dc) found nothing to
repair on the extracted block but hold margin: its hold repair, with the
flow's 30 ps margin over the constraints' 40 ps uncertainty, changed
2 nets (hold at ff +0.021 to +0.035 ns by its estimate), and the routes
held 4 antenna nets. So the round was to route the whole block, but it
stopped before that in its placement check:

::

    report: repair nets changed 2, nets over the antenna rule 4
    [WARNING DPL-0011] Padding check failed (2).
     u_focus_0.u_sram_48
     u_focus_0.u_sram_49
    [ERROR DPL-0033] detailed placement checks failed.

The two cells are tie cells (``conb_1``) 1.38 µm apart in one row, and
``ANTENNA_3055``, a diode of the detailed-route stage's diode rounds, stands
between them, inside the one-site padding that every placing stage gives
tie cells. The detailed-route stage did not set that padding for its
rounds. It does now (commit 3667bb0), so the detailed-route stage and the
round are to run again; neither has been run with the change.

Final views without the repair round, and sign-off
==================================================

As for route-7, fill, the final stage (``FINAL_INPUT``) and the GDS were
made from ``5_route.odb`` in a folder of their own, and the whole
``signoff run signoff/dibba_fce.toml -D layout=FOLDER -j 6`` ran on them
from the project folder at commit ba89892 (the RTL of this run), without
``--record``, in 41 minutes:

::

    SIGNOFF FAIL dibba_fce (not signed off): 26 passed; failed: slack, electrical, record;
        open: antenna; not applicable: frozen, rebuilt, levels, faults
    pass setup/func/ss_100C_1v60: 0.057534 ns, smp_valid to u_ingress.inflight[1]$_SDFF_PP0_/D
    pass hold/func/ff_n40C_1v95: 0.020339 ns, scan_in[3] to u_xy_00.addr0_q[0]$_DFF_P_/SCD
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_focus_0.u_sram/addr0[5] 0.9906 ns (at most 1.2)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_xy_11.u_sram/dout0[17] 25.59 fF (at most 27.56)
    pass slew/func/tt_025C_1v80 (clocks): 99.508 ps (at most 150); 0 of 3687 pins over
    pass port_skew/func/ss_100C_1v60/clk_core: 0.20535 ns (at most 0.5)
    fail nets: 4 nets break an antenna rule: path[8] on met3 (ratio 617.81, at most 400.00),
        net40845 on met3 (ratio 1980.78), net42540 on met3 (ratio 710.72) and 1 more
    fail pending/*: nothing fails under the pending row dibba_fce:slack: remove the row
    fail pending/*: nothing fails under the pending row dibba_fce:electrical: remove the row
    FAIL record: cell_area_um2 8.1069e+05 (recorded 8.6251e+05), excepted_endpoints 686 (636),
        power_mw 97.779 (92.017), wire_length_um 4.2708e+06 (4.0287e+06)
    PASS lock, drc (density not checked), lvs, routing, ir (0.363%), equiv, rtl, gatesim,
        bench, coverage, mutants, clocks, sdc, constrained, exceptions, crossings, goals

Setup, hold, transition, load and the clock checks pass in both modes at
every corner: the slack and electrical checks fail only because route-7's
pending rows for them still stood, and both rows are now removed. What
remains is 4 antenna nets, which the repair round was to repair, and the
record of runs/signoff.csv (route-3's figures), which a whole run with
``--record`` renews.

Own checks on the final database: scripts/check_hold_clock.tcl passes
(hold buffers 0.14% of cell area; macro clock pins within -0.056 to
+0.153 ns); the scan shift passes on all 8 chains; the four-state check
passes on the final netlist (1,053 checks). ECO census on sign-off's
parasitics: 142 nets over 0.9 ns at ss in each mode (557 pins; 95 of them in
the band between x 500 and 1500 µm; worst ``place56973/A`` 1.136 ns), none
at tt or ff; no hold endpoint under 20 ps at any corner (the worst, +20.3 ps
at ff, is just above).

Next
====

The detailed-route stage runs again with the tie cells' padding, then the
repair round (which will route the whole block for its hold margin and the
antenna nets), the final stage and a whole sign-off with ``--record``; then
the ECO revision on that database.

ECO estimate on this base
=========================

The ECO stage (flow/eco.tcl) ran on this run's final database in a folder
of its own (4 threads), up to its placement:

::

    report: eco_base clk_core fast hold WNS 0.001 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_base pins over the slew limit 557
    [INFO RSZ-0039] Resized 261 instances.
    [INFO RSZ-0038] Inserted 142 buffers in 238 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    report: eco_estimate clk_core slow setup WNS 0.058 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core fast hold WNS 0.015 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 32

With the revision's 60 ps of hold uncertainty the base already holds at
every corner (+0.001 ns at ff); the 0.9 ns transition limit takes 142
buffers and 261 resized cells by the estimate, with 32 pins still over it.
The stage then stopped at the same placement check as the repair round
(the diode between the two tie cells of ``u_focus_0``), so it placed,
routed and counted nothing; the goals of 1,200 added and 400 moved cells
are not yet measured.
