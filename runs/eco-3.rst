======================================================
Run eco-3: picked nets repaired at doubled capacitance
======================================================

Eco-3 ran ``make eco`` with the ECO stage of commit 1aaf24c on run
route-9's signed-off base, at 8 threads, beside run clean-1 and, later, the
clean build's sign-off. The stage took 177 minutes, 165 of them in the route
of the whole block and its three diode rounds.

Repair
======

::

    [INFO RSZ-0032] Inserted 18 hold buffers.
    report: eco nets over 0.75 ns on the extracted wires 691
    [INFO RSZ-0038] Inserted 223 buffers in 264 nets.
    [INFO RSZ-0038] Inserted 432 buffers in 425 nets.
    report: eco nets over the reserve after the repair of the picked nets 19
    [INFO RSZ-0038] Inserted 14 buffers in 19 nets.
    report: eco_estimate clk_core slow setup WNS 0.023 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 0

Route and final stage
=====================

::

    report: eco global routes of before the round restored on 1393 unchanged nets, 125519 unchanged nets kept theirs
    report: eco detailed route took 4961 s
    report: eco diode round 1 for 84 nets, diodes on 102 nets
    report: eco diode round 2 for 10 nets, diodes on 13 nets
    report: eco diode round 3 for 1 nets, diodes on 1 nets
    report: eco antenna rounds 3, nets over the antenna rule 0
    report: eco DRC markers 3
    report: eco cells added 907 (diodes 186), removed 0, resized 579, moved 308
    report: eco clk_core slow setup WNS -0.003 ns TNS -0.003 ns (1 failing endpoints)
    report: eco clk_core fast hold WNS 0.062 ns TNS 0.000 ns (0 failing endpoints)
    report: eco pins over the slew limit 4
    report: eco hold buffers 159 area 1592 um2 (0.20% of cell area)

The figures of the three ECO runs on the stage's own extraction are given
in the following table (slow corner unless stated).

.. list-table::
   :header-rows: 1

   * - Figure
     - Eco-1
     - Eco-2
     - Eco-3
   * - Setup WNS, clk_core
     - -0.460 ns
     - +0.040 ns
     - -0.003 ns (1 endpoint)
   * - Hold WNS at ff, 60 ps
     - +0.014 ns
     - -0.041 ns
     - +0.062 ns
   * - Pins over 0.9 ns
     - 114
     - 145
     - 4, worst 0.947 ns
   * - Nets over the antenna rule
     - 0
     - 1
     - 0
   * - Router markers
     - 0
     - 0
     - 3
   * - Cells added (diodes), moved
     - 258 (111), 106
     - 361 (134), 117
     - 907 (186), 308

The four pins over 0.9 ns are ``_183403_/B1`` (0.947 ns),
``_182921_/C1`` (0.945 ns), ``place53582/A`` and ``_171099_/Y``
(0.904 ns). The setup miss is one path of the multiply-add array,
``u_raymodel.op_1[1]`` to ``u_raymodel.u_unit_0.sum[27]``. The three
router markers are met2 shorts between ``reg_dist[18]`` and the gated clock
net ``clknet_1_1__leaf_u_config.u_inv_x_gate.gclk`` near (928, 971) µm, in
the configuration registers. The detailed route met its last markers in the
same part of the band (x 780 to 1,010 µm, y 960 to 980 µm): 5 shorts at the
end of the first route's 20th iteration, then 0 at its 27th, 2 after the
second diode round and 3 after the third.

Sign-off
========

The whole ``signoff run signoff/dibba_fce_eco.toml -j 12 --record`` ran on
eco-3's layout in 31 minutes, with the pending rows of eco-1 still in
place:

::

    OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 4 pins over; worst _183403_/B1 0.9466 ns (at most 0.9)
    OPEN  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.00289 ns (at least 0), u_raymodel.op_1[1]$_SDFF_PN0_/Q to
            u_raymodel.u_unit_0.sum[27]$_DFF_P_/D; 1 of 9739 endpoints miss
    FAIL  routing      4 of 6 items passed
        fail shorts: 1 shorts: clknet_1_1__leaf_u_config.u_inv_x_gate.gclk to reg_dist[18] on met2 at 927.535 971.550 um
    FAIL  lvs          10 of 11 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL dibba_fce_eco (not signed off): 26 passed; failed: routing, lvs;
        open: slack, electrical; not applicable: rebuilt, levels, faults, record

Sign-off counts 721 cells added (the stage's 907 less its 186 diodes) and
308 moved, within the goals of 1,200 and 400, and finds the clock tree, the
logic and the pins unchanged. Hold passes at every corner in both modes
with 60 ps, +0.062 ns at ff. The power is 97.93 mW, the IR drop 0.363%, the
clock-pin slew 98.8 ps and the port skew 0.187 ns. The router's checker and
LVS both report one of the three met2 shorts, and the kit's DRC deck passes.
The pending rows now give eco-3's figures, and rows for routing and LVS were
added. ``--record`` wrote the revision's figures to runs/signoff.csv.

The own checks pass on eco-3's final database: scan shift through all 8
chains (96 bits each), hold buffers 0.19% of cell area (159), the 32 macro
clock pin checks within 0.5 ns, and the four-state check on the final
netlist (1,053 checks). The hand-off views were not written from eco-3; the
views of the ECO revision in the build folder are still eco-1's.

Next
====

Eco-3 misses by a few picoseconds and three shorts, where eco-2 missed by
145 pins. These are the last violations for a scripted fix on eco-3's
routed database: size up the drivers of the four pins and the array path,
and route the shorted nets again, each in place, with no whole-block route.
