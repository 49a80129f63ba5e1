=====================================================================
Run eco-9: the ECO stage to its end on route-10
=====================================================================

Eco-9 is the ECO stage at commit 1ddd65d on route-10's final database,
with the stage changed where runs eco-6 to eco-8 stopped. It was run in
the build folder of run eco-8, whose base is route-10 bit for bit, on one
machine at 8 threads, in three invocations. A ``make -j2 signoff`` ran the
ECO stage beside the base's views and sign-off, and its fix stage stopped
at two frozen registers (below). After the buf_8 change of the fix stage,
``make eco`` ran the fix stage, the final stage and the GDS, and ``make
signoff-eco`` the hand-off views and the ECO revision's sign-off. The ECO
stage, the fix stage, the final stage, the GDS and the views reached their
end; the sign-off had not ended when the session that ran it did. So
``make -j2 signoff`` was not shown to finish in one piece.

The base's part of that ``make -j2 signoff`` gave route-10's final DEF and
netlist again (``5ceb3d6d...`` and ``21983f47...``), SIGNOFF PASS with 30
checks passed and the record 20 of 20, and every own check of
scripts/signoff.sh passed, in 68 minutes.

Changes
=======

- The route sessions no longer run marker rounds or a route with only
  the clock nets held. Markers left after a held route stay for the fix
  stage. The rounds had not converged (eco-6: 86, 72, then 106 markers;
  eco-7: 49, then 75), and a route with only the clock nets held routes
  every signal net again, far beyond the ``nets_rerouted`` goal.
- A kept clock net over a changed cell's pin is routed again with the
  changed nets, and so is a clock net over a new diode, since the held
  wire leaves the router no way to the pin. In eco-8's first route, 40 of
  the 77 markers after pass 15 were such wires.
- The fix stage reads its markers from the router's check of the whole
  routed database (flow/eco_drc.tcl), since a route session reports only
  the markers of the nets that it routed.
- The fix stage routes again the markers' nets, every signal net with a
  wire within 3 µm of a marker and every clock net with a pin there.
- A net over the fix stage's slew reserve whose driver is a frozen
  register gets a buf_8 at the register, which takes the net's loads.

The ECO stage
=============

The repair was eco-8's, and the selection added the 64 clock nets over
changed cells::

    report: eco nets over 0.75 ns on the extracted wires 602
    report: eco hold repair after the transition and setup repair added 20 cells
    report: eco_estimate clk_core slow setup WNS 0.001 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate clk_core fast hold WNS 0.083 ns TNS 0.000 ns (0 failing endpoints)
    report: eco cells added, resized, moved or turned 1139, nets on them or with changed pins 2431
    report: eco kept nets over changed cells routed again 2203
    report: eco clock nets among them 64: ...
    report: eco kept nets in the window 750 900 1100 1000 um routed again 1440, nets without wires 6074

Three route sessions followed, all with every routed net held:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets held
     - Time
     - Markers reported after its last pass
     - Then
   * - 1
     - 123,792
     - 58 min
     - 41 (pass 19)
     - diode round 1: 69 nets given diodes, 348 wires taken off by the
       repair, 20 of them clock nets; 474 nets released
   * - 2
     - 129,392
     - 20 min
     - 29
     - diode round 2: 2 nets given diodes, 15 wires taken off, 1 of them
       a clock net; 16 nets released
   * - 3
     - 129,850
     - 4 min
     - 3
     - no net over the antenna rule; fill

The violations of session 1 after passes 0 to 19 were
25,735, 15,152, 13,896, 4,412, 1,929, 1,040, 723, 655, 573, 486, 280, 212,
146, 114, 111, 107, 102, 424, 108 and 67. After pass 15, 80 of its 107
markers lay in the 50 µm square x = 850 to 900 µm, y = 900 to 950 µm, and
none named a clock net (eco-8: 40 of 77 did). At the worst spot, 27
markers between ``u_raymodel.error_x[6]`` and ``_000123_`` lie on the D
pin of the scan flop ``u_raymodel.error_x[4]``, whose nets were all
released, while the held wire of ``clknet_leaf_167_clk_core_regs`` runs on
met1 and met2 between the flop's clock pin and that D pin, beside the
diode of its SCD net.

The diode rounds show how a clock net loses its wire: the antenna repair
takes the wires off many more nets than it gives diodes, clock nets among
them (348 wires for 69 diode nets in round 1). That is the step that left
``clknet_leaf_345_clk_core_regs`` without a wire in the reported run at
commit 015234e, whose diode round released only its diode nets. Here every
one of them was released and routed again.

The stage's report reads::

    report: eco cells added 755 (diodes 123), removed 0, resized 507, moved 308
    report: eco nets routed again 6306
    report: eco detailed route, antennas and fill took 4912 s

The 3 markers of session 3 are those of its 16 routed nets. The router's
check of the whole routed database found 86, 54 of them in the band
x = 500 to 1,300 µm, y = 800 to 1,100 µm.

The fix stage
=============

The fix stage read the routed database at 8 threads. Before it, setup was
-0.129 ns at ss on 2 endpoints and hold +0.029 ns at ff with 60 ps, and
20 pins were over the 0.855 ns reserve, the worst 1.07 ns::

    report: eco_fix slew place56480/A: reg_inv_x\[10\] buffered by eco_fix_buffer62376 (sky130_fd_sc_hd__buf_8) at u_config.reg_inv_x\[10\]$_SDFF_PN1_
    report: eco_fix slew _182558_/A1: reg_inv_y\[0\] buffered by eco_fix_buffer62377 (sky130_fd_sc_hd__buf_8) at u_config.reg_inv_y\[0\]$_SDFF_PN0_
    report: eco_fix drivers sized for slew 9 in 1 rounds, nets buffered 2
    report: eco_fix cells sized for setup 3
    report: eco_fix_sized clk_core slow setup WNS 0.050 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_fix router markers 86, nets named by them 68: ...
    report: eco_fix nets within 3.0 um of a marker 804
    report: eco_fix clock nets among the markers' nets 16: ...

Its first try stopped at the two configuration registers, whose family is
frozen (``place56480/A is over the reserve and its net reg_inv_x\[10\] has
no driver that may be sized``). The timer keeps the reduced wire of the
net before the buffer on the register's pin, so the buffered registers'
nets are judged after routing, by the final stage's extraction and by
sign-off.

The markers' 68 nets and the 804 nets near them were routed again over
the held rest, with the 14 changed cells' nets, in four route sessions
(68 minutes in all; the first had 10,365 violations after pass 0 and 22
after pass 19). Three diode rounds followed, which took off the wires of
105, 7 and 7 nets for 17, 2 and 2 diode nets, clock nets among them, and
released them::

    report: eco_fix detailed route took 2241 s, DRC markers 22
    report: eco_fix detailed route took 846 s, DRC markers 23
    report: eco_fix detailed route took 172 s, DRC markers 0
    report: eco_fix detailed route took 292 s, DRC markers 3
    report: eco_fix antenna rounds 3, nets over the antenna rule 0
    report: eco_fix cells added 29 (diodes 27), removed 0, resized 12, moved 6
    report: eco_fix nets routed again 1038

The router's check of the fixed database (flow/eco_drc.tcl, run by hand on
6_eco_fixed.odb) found 63 markers: 30 on li1 (17 spacing, 13 minimum
area), 23 shorts on met1 and met2 and 10 spacing on met1 and met2. 31 of
the 33 metal markers lie in the squares x = 750 to 950 µm, y = 900 to
950 µm. 18 of the li1 markers lie on one line, y = 1,064.6 µm, across the
block, and 6 near y = 512 to 529 µm; their cause is not found. The fix stage's route therefore did not clear the band either, and
its last session reported only its own nets' 3.

Final stage and sign-off
========================

The final stage read the fixed database: setup -0.044 ns at ss on 2
endpoints, hold +0.029 ns at ff with 60 ps, 6 pins over the transition
limit, 130,022 cells of 825,433 µm² and 229 hold buffers (0.28% of the
cell area). These figures were noted from the stage's report while the run
went; the build folder that held its logs did not survive the session, so
the report's lines are not quoted here. The GDS and the hand-off views
were written.

``signoff run signoff/dibba_fce_eco.toml`` at 12 cores had reported these
checks when the session ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - FAIL: 6 pins over 0.9 ns at ss in both modes, worst
       ``_111345_/A`` 1.044 ns
   * - slack
     - FAIL: setup -0.0436 ns at ss in func,
       ``u_raymodel.op_1[10]`` to ``u_raymodel.u_unit_0.sum[26]``, 2 of
       9,739 endpoints, TNS -0.050 ns; no hold item failed
   * - routing
     - FAIL, 4 of 9 items: met1 spacing 2, met2 spacing 8, met1 shorts 12,
       met2 shorts 9 (31 markers); 16 shorts between nets, for example
       ``net60856`` with ``u_raymodel.diag_x[12]`` at (790.4, 918.2) µm
   * - frozen, antenna, gatesim, grid, parasitics, corners, power,
       macros, rtl, equiv, placement, mutants, constrained, clocks, sdc,
       exceptions, ir and the other checks that had ended
     - PASS
   * - lvs, drc, goals, record
     - not reported by the session's end

The own checks of scripts/signoff.sh on the ECO revision did not run. The
sign-off log and report.json went with the build folder.

The SRAM inputs other than ``addr``, ``wmask0`` and the clocks were read
on the ECO revision's final database with sign-off's parasitics, by a
query run by hand in OpenROAD (not kept), which read route-10's worst
0.401 ns again on the base:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over 0.5 ns, of 280
     - Worst
   * - ss
     - 0
     - 0.399 ns, ``u_xy_00.u_sram/csb0``
   * - tt
     - 0
     - 0.253 ns, ``u_xy_00.u_sram/csb0``
   * - ff
     - 0
     - 0.177 ns, ``u_xy_11.u_sram/din0[26]``

The electrical check, which reads the Liberty copies that give those pins
0.5 ns, named none of them among its 6 pins.

The ECO revision of eco-9 is therefore delivered, not signed off, with its
misses in signoff/pending. Its setup miss came with the fix stage's route:
the stage's sizing estimate read +0.050 ns before it routed again the 872
nets at and near the markers, and the final stage read -0.044 ns after it.
The routing misses lie in the band x = 790 to 1,060 µm, y = 910 to
990 µm, where the ECO stage's markers lay and where run eco-6 found the
ECO's placement densest (65 to 83% cell area).

Not done
========

- ``make -j2 signoff`` in one piece, and on a clean clone.
- The ECO sign-off's lvs, drc, goals and record checks, the own checks on
  the ECO revision and the census (scripts/eco_census.tcl). Sign-off's
  count of ``nets_rerouted`` against the goal's 6,281 is not known; the
  stages routed again 6,306 and then 1,038 nets, which may overlap, so it
  is likely over. The stages' counts give 634 cells added without the
  diodes (1,200 allowed) and 314 moved (400 allowed), not sign-off's.
- The comparison of every register's clock arrival with the base
  (scripts/clock_regions.tcl with a reference), asked for by the design
  review's item E3.
- The cause of the 18 li1 markers on one line at y = 1,064.6 µm in the
  router's check of the fixed database. Sign-off's routing check named no
  li1 marker.
- A layout picture of the ECO revision.
