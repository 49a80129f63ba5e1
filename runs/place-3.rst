=====================================================================
Run place-3: placement density and slew repair on the global routes
=====================================================================

Two causes behind route-6's misses were tried at the stage where each can
be judged, on route-6's own databases, each in a folder of its own: the
density of the multiply-add array at placement, and the slew and load
misses that the global-route stage leaves for the routed block. Neither
change has reached detailed routing in this run.

Density of the array
====================

Route-6's placement (target density 0.6, timing-driven) packs the array's
100 µm bins to 64%, against 45% for the block, and the target is what lets
it: timing-driven placement raised it to 0.65 in route-6's log
(``GPL-0110``). Two placements from route-6's ``2_power.odb`` followed, both
at 6 threads (route-6 used 8, so their figures are not bit-for-bit
comparable), read with flow/report.tcl and a count of cell area in 100 µm
bins (taps, fill and macros left out).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (0.6)
     - Trial A (0.5, routability-driven)
     - Trial B (0.5)
   * - clk_core setup WNS, slow (ns)
     - -0.522
     - -0.926
     - -0.200
   * - clk_core setup TNS, slow (ns)
     - -6.659
     - -95.921
     - -2.599
   * - Failing endpoints
     - 60
     - 296
     - 42
   * - clk_link setup WNS, slow (ns)
     - +3.298
     - +0.535
     - +3.801
   * - Design area (µm²)
     - 2,512,799
     - 2,617,805
     - 2,522,750
   * - HPWL after placement (µm)
     - 3,253,083
     - 5,262,528
     - 3,407,029
   * - Densest 100 µm bin
     - 64.2%
     - 45.0%
     - 54.8%
   * - Bins over 55%
     - 24
     - 0
     - 0

Trial A spreads the whole block: 62% more wire, 105,000 µm² more cells from
repair, and five times the failing endpoints, so routability-driven
placement is rejected. Trial B takes the array below 55% for 4.7% more wire
and 0.4% more area, with better placed timing than route-6. Its density
target goes into the flow.

Slew and load on the global routes
==================================

flow/groute_repair.tcl repairs setup and hold on the global routes but runs
no slew or load repair there, so the misses that sign-off counted on
route-6's routed block already stand in its ``5_1_groute.odb``. Read with
the flow's global-route parasitics, 27 pins are over the 1.2 ns
transition limit and 6 over their load limit. The worst are ``_182819_/B1``
at 2.49 ns on net ``reg_inv_y[1]`` and ``_178256_/B`` at 1.52 ns on net
``path[18]``. The same nets lead sign-off's list (``_182819_/B1`` 2.978 ns, the
capacitance of ``u_config.reg_inv_y[1]/Q``), and the extracted slew is about
20% above the global-route estimate on the worst of them, which is the
placement stage's slew margin. A trial of the stage from route-6's
``5_0_groute.odb`` with ``repair_design`` at the placement's margins (20%
slew, 10% load) on the global routes, ahead of the setup repair:

::

    report: groute_before_repair clk_core slow setup WNS -1.770 ns TNS -219.509 ns (465 failing endpoints)
    report: groute pins over the slew limit 0, over the load limit 0
    report: groute_design clk_core slow setup WNS -1.519 ns TNS -199.197 ns (457 failing endpoints)
    report: groute_design cells 128558 area 779899 um2

The whole stage with that change, against route-6's stage on the same input:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - Trial
   * - Pins over the slew limit, load limit (global routes)
     - 27, 6
     - 0, 0 after the new step
   * - clk_core setup WNS after the second setup pass (ns)
     - +0.002
     - -0.069, 4 endpoints
   * - clk_core setup WNS at the stage's end (ns)
     - -0.023, 1 endpoint
     - -0.096, 5 endpoints
   * - clk_core hold at fast, stage's end (ns)
     - +0.049
     - +0.052
   * - Overflowing routing cells, antenna violations
     - 0, 0
     - 0, 0
   * - Cells, cell area (µm²)
     - 128,748, 791,335
     - 128,793, 791,320
   * - Stage time, 8 and 6 threads (minutes)
     - 25
     - 37

The estimate at the global routes is 73 ps worse than route-6's, while
route-6's own estimate of -0.023 ns became -0.269 ns on the kit's extraction
of its routed block, most of that on the nets that the new step buffers.
Whether the routed block gains is known only after detailed routing. The
step goes into flow/groute_repair.tcl with the density target above.

Not done
========

Neither change has been taken through the clock tree, detailed routing or
sign-off. Trial B was not taken to global routing, and the global-route
trial started from route-6's placement at 0.6, not from trial B's.
