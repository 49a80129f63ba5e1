=====================================================
Run eco-2: slew repaired on the placement estimate
=====================================================

Eco-2 ran ``make eco`` with the ECO stage of commit be4f292 on run
route-9's signed-off base, at 8 threads, beside a clean-checkout build of
the base. That stage repairs hold on the base's extracted wires and then
slew and setup on the placement estimate of every wire. The stage and its
final step finished in 80 minutes. The ECO revision's sign-off was not run
on this layout, because the final step's own extraction already showed the
misses below.

Stage figures
=============

::

    report: eco_base clk_core fast hold WNS 0.002 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_base pins over the slew limit 526
    [INFO RSZ-0039] Resized 279 instances.
    [INFO RSZ-0038] Inserted 223 buffers in 264 nets.
    report: eco_estimate clk_core slow setup WNS 0.020 ns TNS 0.000 ns (0 failing endpoints)
    report: eco_estimate pins over the slew limit 0
    report: eco detailed route took 2477 s
    report: eco antenna rounds 3, nets over the antenna rule 1
    report: eco DRC markers 0
    report: eco cells added 361 (diodes 134), removed 0, resized 291, moved 117
    report: eco clk_core slow setup WNS 0.040 ns TNS 0.000 ns (0 failing endpoints)
    report: eco clk_core typ hold WNS -0.001 ns TNS -0.001 ns (1 failing endpoints)
    report: eco clk_core fast hold WNS -0.041 ns TNS -0.041 ns (1 failing endpoints)
    report: eco pins over the slew limit 145

The figures against eco-1 and the base are given in the following table,
all on the kit's extraction at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-9), ECO limits
     - Eco-1
     - Eco-2
   * - Setup WNS, clk_core
     - +0.069 ns
     - -0.460 ns
     - +0.040 ns
   * - Hold WNS at ff, 60 ps
     - +0.002 ns
     - +0.014 ns
     - -0.041 ns (1 endpoint)
   * - Pins over 0.9 ns
     - 526
     - 114
     - 145, worst 1.222 ns
   * - Nets over the antenna rule
     - 0
     - 0
     - 1
   * - Cells added (diodes), moved
     - none
     - 258 (111), 106
     - 361 (134), 117

Causes
======

Setup now holds: no ``clkbuf_1`` drives a long wire, and the worst path has
40 ps. The transition misses have another cause than eco-1's. The slews of
eco-2's final database were read on its extraction and on the placement
estimate, and the pins over 0.9 ns were looked up on the base's extraction:

- All 145 pins had been over 0.8 ns on the base's extraction (71 of them
  between 1.0 and 1.1 ns), and every one was under the repair's 0.81 ns
  reserve by the placement estimate. The repair never touched those nets.
  The worst, ``place56973/A`` at 1.154 ns, is the base's worst pin of the
  census (1.148 ns), on a 460 µm net behind an ``inv_2``.
- On those pins the extraction reads 1.16 to 1.89 times the estimate's
  slew (median 1.50). With the estimate's wire capacitance doubled (2.6
  times met1's), all but 2 of the 145 pins read over 0.81 ns.
- Doubling the capacitance for every net is no cure: 25,323 pins read over
  0.81 ns at that scale, which would bring the repair far past the
  revision's 1,200 added cells.

Hold moved from +0.011 ns on the base's extraction to -0.041 ns on
``scan_in[2]`` to ``u_trig_x.addr1_q[1]`` at ff. The ECO repaired hold with a
10 ps margin, and the route of the whole block, clock nets included, moved
the capture clock and the port wire. On the base's extraction at ff with
60 ps, 14 endpoints lie under 60 ps of slack and 38 under 80 ps.

The one antenna net, ``net61125``, is a new net of the repair to
``u_trig_y.u_sram/addr1[8]``, over the side-area ratio on met4
(11,733 against 9,581). Each of the three diode rounds added 11 diodes and
left the ratio as it was.

Fix
===

The ECO stage (commit 1aaf24c) now:

- repairs hold with an 80 ps margin on the base's extraction;
- picks the nets with a pin over 0.75 ns on that extraction (691 nets),
  repairs every net on the placement estimate as before, then repairs the
  picked nets and the nets that the repair made again with the wire
  capacitance doubled, every other net held with the dont_touch flag;
- repairs in the same way the nets that the second repair loaded past the
  reserve, through drivers that it sized up (19 nets).

Probe on route-9's base as far as placement and the incremental global
route: 18 hold buffers, 223 + 432 + 14 slew buffers, 721 cells added, 579
resized, 308 moved, no pin over the reserve by the estimate and setup
+0.023 ns by the estimate. Run eco-3 routes this stage.

Not checked
===========

Sign-off was not run on eco-2. The antenna net and the hold endpoint were
read from the stage's own reports; shift mode was not timed by the stage.
