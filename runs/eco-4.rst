===================================================
Run eco-4: eco-3's last misses fixed after routing
===================================================

Eco-4 is eco-3's routed database (ECO stage of commit 1aaf24c on run
route-9's base) taken through the ECO fix stage of commit c2ecb69
(flow/eco_fix.tcl), the final stage and the GDS, by ``make eco`` at 8
threads. None of the ECO stage's inputs changed between 1aaf24c and
c2ecb69. Commit c2ecb69 split the ECO recipe in the Makefile into the
route, the fix and the final stage, and the route's stamp lists its inputs
without the final stage's script, so that stamp was written again by hand
and eco-3's routed database kept. The fix stage took 45 minutes, the final
stage and the GDS a few minutes more.

A trial of the same stage on the same database, in a scratch folder and
without the stage's two report lines on markers that name no net, gave the
same final DEF and netlist bit for bit.

Fix
===

The stage extracted eco-3's routed database at every corner (the same
figures as eco-3's final stage: setup -0.003 ns at ss, 4 pins over 0.9 ns)
and changed the following.

::

    report: eco_fix slew _182921_/C1: place54221 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8
    report: eco_fix slew _171099_/Y: _171099_ sky130_fd_sc_hd__o21ai_0 -> sky130_fd_sc_hd__o21ai_1
    report: eco_fix slew _204760_/Y: _204760_ sky130_fd_sc_hd__o21ai_1 -> sky130_fd_sc_hd__o21ai_2
    report: eco_fix slew _198876_/X: _198876_ sky130_fd_sc_hd__xor2_1 -> sky130_fd_sc_hd__xor2_2
    report: eco_fix slew _202358_/A1: _202326_ sky130_fd_sc_hd__xor2_1 -> sky130_fd_sc_hd__xor2_2
    report: eco_fix slew _170434_/Y: _170434_ sky130_fd_sc_hd__inv_1 -> sky130_fd_sc_hd__inv_2
    report: eco_fix slew wire59865/A: wire59866 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_6
    report: eco_fix slew place53581/A: _171132_ sky130_fd_sc_hd__a221oi_1 -> sky130_fd_sc_hd__a221oi_2
    report: eco_fix drivers sized for slew 8 in 1 rounds
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    report: eco_fix cells sized for setup 1
    report: eco_fix_sized clk_core slow setup WNS 0.032 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_fix_sized clk_core fast hold WNS 0.062 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_fix_sized pins over the slew limit 0
    report: eco_fix router markers 3, nets routed again for them 1: {reg_dist\[18\]}

The stage sizes the driver of every net with a pin over 95% of the limit
(0.855 ns), so the four pins over 0.9 ns brought in four more nets between
0.855 and 0.9 ns. Of eco-3's four pins, ``_183403_/B1`` and
``_182921_/C1`` hang on net ``net54220``, 500 µm long with 0.25 pF of
wire, which ``place54221`` (buf_6 to buf_8) drives; ``place53582/A`` and
``_171099_/Y`` are both on the output of ``_171099_`` (o21ai_0 to o21ai_1).
The setup repair sized ``_177730_`` (nor2_2 to nor2_4) on the array path
from ``u_raymodel.op_1[1]`` to ``u_raymodel.u_unit_0.sum[27]``, whose
output had a 0.788 ns slew. The short's marker names the gated clock leaf
and ``reg_dist[18]``; the stage took the wires off the signal net only.

A comparison of the cell lists before and after the stage (an openroad
session on each database, not kept) finds the 9 resized cells, 5 of them
moved by at most 15.1 µm (``_171132_``, ``_198876_``, ``_204760_``,
``place54221``, ``wire59866``), and 4 new diodes, 3 of them in the
configuration registers near (790 to 1,040, 982 to 985) µm and one at
(688, 865) µm.

Route
=====

::

    report: eco_fix global routes of before the round restored on 0 unchanged nets, 129635 unchanged nets kept theirs
    report: eco_fix detailed route took 1209 s
    report: eco_fix diode round 1 for 3 nets, diodes on 3 nets
    report: eco_fix detailed route took 1211 s
    report: eco_fix antenna rounds 1, nets over the antenna rule 0
    report: eco_fix DRC markers 0
    report: eco_fix cells added 4 (diodes 4), removed 0, resized 9, moved 5
    report: eco_fix nets routed again 30

The detailed router routed the 30 nets without wires over the wires of
every other net, read from the database in a new session. It met no
DRT-1231, where routes over kept wires in runs route-5 and route-6 did (see
the notes in flow/round.tcl); those routes had 1,583 nets without wires,
this one 30. What made the difference has not been isolated. The router's count started at 584 violations
after its first pass, all in the configuration registers between x = 900
and 1,100 µm and y = 950 and 1,000 µm, the strip where eco-3's short was,
and reached 0 at the 17th pass. The diode round's route started at 319 in
the same strip and reached 0 at the 14th pass.

Sign-off
========

The pending rows of eco-3 (slack, electrical, routing, LVS) were taken out
of signoff/pending, and the whole ``signoff run
signoff/dibba_fce_eco.toml -j 12 --record`` ran on eco-4's layout in 37
minutes:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dibba_fce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of eco-3 and eco-4 by sign-off are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eco-3
     - Eco-4
   * - Setup, func, ss
     - -0.00289 ns, 1 endpoint
     - +0.031996 ns, ``u_raymodel.op_1[10]`` to ``u_raymodel.u_unit_0.carry[33]``
   * - Hold with 60 ps, ff, both modes
     - +0.062 ns
     - +0.062202 ns, ``u_bicubic.col_first[2]`` to ``u_output.command_x[17]`` (scan data input)
   * - Pins over 0.9 ns, every corner
     - 4, worst 0.9466 ns
     - 0
   * - Shorts (router's checker, LVS)
     - 1
     - 0
   * - Nets over the antenna rule
     - 0
     - 0
   * - Cells added, moved (sign-off's count against the base)
     - 721, 308
     - 721, 313
   * - Frozen ports, pins, pin order, outline, clock tree, logic
     - 0 changes
     - 0 changes
   * - Clock-pin slew at tt, port skew clk_core at ss
     - 98.8 ps, 0.187 ns
     - 98.8 ps, 0.187 ns
   * - Power at tt on the workload, IR drop
     - 97.93 mW, 0.363%
     - 97.93 mW, 0.3635% VDD, 0.349% VSS
   * - Interval, largest port latency
     - 40, 52.52 cycles
     - 40, 52.52 cycles

Sign-off counts the 4 new diodes as no added cell, as it did eco-3's 186,
and the 5 moved cells on top of eco-3's 308.

Own checks
==========

The project's own checks were run on eco-4's final database and netlist,
each as scripts/signoff.sh runs it:

::

    SCAN PASS: 8 chains, 96 bits shifted through each
    check_hold_clock: pass  hold buffers 159, 1592 um2, 0.19% of cell area 824399 um2 (limit under 8.0%)
    check_hold_clock: 0 failed
    FOUR-STATE PASS: 1053 checks of smp_ready and cmd_valid
    census: func ss_100C_1v60: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps
    census: func ff_n40C_1v95: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps
    census: shift ss_100C_1v60: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps
    census: shift ff_n40C_1v95: 0 nets over 0.9 ns transition (0 pins), 0 hold endpoints under 20 ps

The census also gives 0 and 0 at tt in both modes. The 32 macro clock pin
checks are within -0.056 to +0.153 ns of their registers.
