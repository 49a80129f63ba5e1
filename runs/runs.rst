=============
Run table
=============

Each row is one run of the flow that decided something, with the stage it
reached. Slack figures are at the slow corner for setup and the fast corner
for hold, on clk_core. A dash marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
     - Record
   * - place-1
     - 4351a00
     - Placement
     - -2.150
     - -50.958
     - 0.165 (ideal clocks)
     - \-
     - \-
     - 2.452
     - place-1.rst
   * - place-2
     - fe32707
     - Placement
     - -0.074
     - -0.139
     - 0.123 (ideal clocks)
     - \-
     - \-
     - 2.444
     - place-2.rst
   * - route-1, placement
     - 1547236
     - Placement
     - -0.081
     - \-
     - \-
     - \-
     - \-
     - \-
     - route-1.rst
   * - route-1, clock tree
     - 1547236
     - Clock tree
     - -0.384
     - -1.185
     - 0.045
     - \-
     - \-
     - 2.421
     - route-1.rst
   * - route-1, global route
     - 1547236
     - Global route
     - -2.185
     - -749.098
     - -0.027
     - 0
     - \-
     - 2.422
     - route-1.rst
   * - route-1, detailed route
     - 1547236
     - Detailed route, not saved
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 2.422
     - route-1.rst
   * - route-2
     - 1547236
     - Final, GDS
     - -1.507
     - -259.938
     - -0.035
     - 0
     - 0 (router)
     - 2.422
     - route-2.rst
   * - route-3, attempts 1 to 3
     - 98fd6a2
     - Global route (1, 2), detailed route not written (3)
     - -0.744 (global route)
     - -36.719
     - +0.052
     - 76, 163, 51
     - 2 (router, attempt 3)
     - 2.634
     - route-3.rst
   * - route-3
     - 98fd6a2, detailed routing split out (the commit of this record)
     - Final, GDS
     - +0.005
     - 0.000
     - -0.023
     - 0 after repair
     - 2 (router)
     - 2.634
     - route-3.rst
   * - route-4
     - e7cac1f
     - Detailed route
     - -1.311 (global-route estimate)
     - -199.357
     - +0.050
     - 4, 0 after repair
     - 0 (router)
     - 2.552
     - route-4.rst
   * - route-4, final without the repair stage
     - e7cac1f
     - Final, GDS, whole sign-off
     - -1.181 (sign-off)
     - -93.787
     - +0.006 (sign-off, every corner)
     - 0 after repair
     - 0 (router), DRC clean
     - 2.552
     - route-4.rst
   * - route-4, post-route repair
     - e7cac1f
     - Repair, detailed routing not ended
     - -0.061 (estimate)
     - -0.098
     - +0.034
     - \-
     - 7,800 after 8 passes
     - \-
     - route-4.rst
   * - route-5
     - 94997f5
     - Global route with setup repair
     - -0.023 (global-route estimate)
     - -0.023
     - +0.049
     - 4, 0 after repair
     - \-
     - 2.570
     - route-5.rst
   * - route-5
     - 94997f5
     - Detailed route, kit's extraction
     - -0.269 (extracted)
     - -1.910
     - +0.033 (extracted, ff)
     - 0 after repair
     - 0 (router)
     - 2.570
     - route-5.rst
   * - route-5, post-route repair
     - later commits of this run
     - Repair round, stopped (DRT-1231 after three access rounds)
     - +0.026 (estimate)
     - 0.000
     - +0.033
     - \-
     - \-
     - \-
     - route-5.rst
   * - route-6
     - 80694fe
     - Detailed route, rebuilt from synthesis on a new machine (route-5's figures repeated)
     - -0.269 (extracted)
     - -1.910
     - +0.033 (extracted, ff)
     - 4, 0 after repair
     - 0 (router)
     - 2.570
     - route-6.rst
   * - route-6, post-route repair
     - 98de3dc
     - Repair round, route sessions stopped (DRT-1231 in three sessions, about 500,000 first-pass violations)
     - +0.026 (estimate)
     - 0.000
     - +0.033
     - \-
     - \-
     - \-
     - route-6.rst
   * - route-6, post-route repair, second attempt
     - 2aec54d
     - Repair round with the trunk nets routed again, first route session met DRT-1231 on the same five pins (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - route-6.rst
   * - route-6, post-route repair, third attempt
     - 68b0c16
     - Repair round with every wire off before the incremental global route, which was still running after 20 minutes (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - route-6.rst
   * - route-6, post-route repair, fourth attempt
     - 326672f
     - Repair round with the global-route stage's reserves, stopped in the pre-route antenna repair (GRT-0232)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - route-6.rst
   * - route-6, post-route repair, fifth attempt
     - 30bfe24
     - Repair round routing the whole block from its global routes, 20,806 violations after pass 5, 97% in the multiply-add array (stopped, not converging)
     - +0.026 (estimate)
     - 0.000
     - +0.033
     - 0
     - 20,806 (router, pass 5)
     - \-
     - route-6.rst
   * - route-6, post-route repair, sixth attempt
     - 58decef
     - Repair round with the unchanged nets' guides of before the round restored and the whole block routed again, 4,036 violations after pass 6 (stopped in pass 7 at the end of the session)
     - +0.026 (estimate)
     - 0.000
     - +0.033
     - 0
     - 4,036 (router, pass 6)
     - \-
     - route-6.rst
   * - route-6, final views without the repair round, whole sign-off
     - a86dd2c
     - Fill, final stage, GDS and the whole ``signoff run`` on ``5_route.odb``: SIGNOFF FAIL, 25 passed; open slack, electrical, clocks, antenna; record failed
     - -0.269 (signoff)
     - -1.910
     - +0.033
     - 0
     - clean (signoff drc), 0 router markers
     - 2.570
     - route-6.rst
   * - route-6, post-route repair, seventh attempt
     - a86dd2c
     - The sixth attempt's round run again: 1,594 violations after pass 10 (stopped after 5 h 9 min)
     - +0.026 (estimate)
     - 0.000
     - +0.033
     - 0
     - 1,594 (router, pass 10)
     - \-
     - route-6.rst
   * - place-3, density 0.5, routability-driven (trial A)
     - a86dd2c
     - Placement from route-6's power grid, rejected: 62% more wire, 296 failing endpoints
     - -0.926
     - -95.921
     - \-
     - \-
     - \-
     - 2.618
     - place-3.rst
   * - place-3, density 0.5 (trial B)
     - a86dd2c
     - Placement from route-6's power grid, density target 0.5, 6 threads
     - -0.200
     - -2.599
     - \-
     - \-
     - \-
     - 2.523
     - place-3.rst
   * - place-3, slew repair on the global routes
     - a86dd2c
     - Global-route repair stage from route-6's 5_0_groute.odb with repair_design added: 0 slew and load misses
     - -0.096
     - -0.223
     - +0.052
     - 0
     - \-
     - \-
     - place-3.rst
   * - route-7
     - 480bbbe, 2a1a150 (RTL fe32707)
     - Final views without the post-route repair round; whole sign-off: FAIL, 24 passed (setup, hold at ff by 3 ps, 1 slew and 2 load pins, 5 antenna nets)
     - -0.200
     - -1.084
     - -0.003
     - 0
     - 0
     - 0.828 (cells, sign-off)
     - route-7.rst
   * - route-7, setup pass after the diodes (trial)
     - 480bbbe
     - Global-route repair stage from route-7's 5_0_groute.odb with a third setup pass after the antenna repair, rejected
     - -0.378
     - -4.360
     - +0.053
     - 0
     - \-
     - \-
     - route-7.rst
   * - route-8
     - 826a930 (RTL), 9a994dc (flow)
     - Final views without the post-route repair round (the round stopped at its placement check); whole sign-off: FAIL, 26 passed, only 4 antenna nets and the record open
     - +0.058
     - 0.000
     - +0.020
     - 0
     - 0
     - 0.811 (cells, sign-off)
     - route-8.rst
   * - route-9
     - 826a930 (RTL), dceb98a (flow)
     - Route-8's block from the detailed-route stage, with the repair round; whole sign-off: every design check passes, the first run failed only on the stale antenna pending row
     - +0.069
     - 0.000
     - +0.021
     - 0
     - 0
     - 0.811 (cells, sign-off)
     - route-9.rst
   * - eco-1
     - dceb98a
     - ECO revision on route-9's base, routed and signed off: FAIL on setup and transition (undersized buffers of the repair); 147 cells added, 106 moved
     - -0.460
     - -13.251
     - +0.015 (60 ps)
     - 0
     - 0
     - 0.813 (cells, sign-off)
     - eco-1.rst
   * - eco-2
     - be4f292
     - ECO revision on route-9's base, routed to its final views, not signed off: 145 pins over 0.9 ns that the placement estimate read under its reserve, hold -0.041 ns at ff, 1 antenna net; 361 cells added (134 diodes), 117 moved
     - +0.040
     - 0.000
     - -0.041 (60 ps)
     - 0
     - 0
     - 0.807 (cells, final stage)
     - eco-2.rst
   * - clean-1
     - be54326, f93198e before the ECO stage
     - ``make signoff`` on a clean checkout: the base to GDS, the same layout as route-9 bit for bit, whole base sign-off SIGNOFF PASS (29 passed, lock not applicable in the clone); stopped in the ECO stage
     - +0.069
     - 0.000
     - +0.021
     - 0
     - 0
     - 0.811 (cells, sign-off)
     - clean-1.rst
   * - eco-3
     - 1aaf24c
     - ECO revision on route-9's base, routed and signed off: FAIL on 1 met2 short (routing, LVS), open on setup -0.003 ns (1 endpoint) and 4 pins over 0.9 ns (worst 0.947 ns); 721 cells added, 308 moved, hold +0.062 ns with 60 ps
     - -0.003
     - -0.003
     - +0.062 (60 ps)
     - 0
     - 3 (router), 0 (deck)
     - 0.824 (cells, sign-off)
     - eco-3.rst
   * - eco-4
     - c2ecb69
     - ECO revision: eco-3's routed database through the fix stage (9 cells sized, 5 moved, 30 nets routed again over the kept wires, 4 diodes), signed off: SIGNOFF PASS, 30 passed; 721 cells added, 313 moved, 0 pins over 0.9 ns, hold +0.062 ns with 60 ps; own checks pass
     - +0.032
     - 0.000
     - +0.062 (60 ps)
     - 0
     - 0
     - 0.824 (cells, sign-off)
     - eco-4.rst
   * - clean-2
     - fe3abc2 for the ECO stage, 279c0c9 after it
     - ``make signoff`` on clean-1's clean checkout, from the ECO stage on: ECO revision with the same final DEF and netlist as eco-4, views of both revisions, both whole sign-offs SIGNOFF PASS (29 and 30 passed, lock not applicable in the clone), every own check passes
     - +0.032 (ECO)
     - 0.000
     - +0.062 (60 ps)
     - 0
     - 0
     - 0.824 (cells, sign-off)
     - clean-2.rst
   * - release-1
     - 279c0c9 (base), b7c8453 (ECO)
     - ``signoff run --release`` on both configurations in the working checkout, on route-9's and eco-4's layouts: SIGNOFF PASS, 30 and 31 passed
     - +0.069 (base), +0.032 (ECO)
     - 0.000
     - +0.021 (base), +0.062 (ECO, 60 ps)
     - 0
     - 0
     - 0.811 (base), 0.824 (ECO)
     - release-1.rst
   * - eco-5
     - ad899d8
     - Base rebuilt from synthesis (route-9's stage reports, base sign-off SIGNOFF PASS with 30 passed beside the ECO stage); ECO stage with the incremental route: 5,025 nets selected (2,752 changed, 2,273 kept nets over changed cells), 124,458 nets held, first route pass 20,380 violations; route, fix, final stage and ECO sign-off not reached
     - +0.069 (base)
     - 0.000
     - +0.022 (base, flow)
     - 0
     - \-
     - 0.803 (base, flow)
     - eco-5.rst
   * - route-10
     - 23325ab, 89044ca
     - Base from synthesis with the SRAM inputs held to 0.5 ns; repair round (whole block routed again, three diode rounds) left -0.008 ns setup, cleared by the new fix stage (1 cell sized, 6 nets routed). Sign-off with --record: SIGNOFF PASS, 29 passed; no SRAM input other than addr and wmask0 over 0.5 ns (worst 0.401 ns at ss). Route-9 rebuilt beside it: 106 SRAM input pins over 0.5 ns at ss before its repair round. A second whole sign-off without --record: SIGNOFF PASS, 30 passed, record 20 of 20
     - +0.033
     - 0.000
     - +0.045
     - 0
     - 0
     - 0.823
     - route-10.rst
   * - eco-6
     - 5b84898, efe60b9
     - ECO stage on route-10's base: 1,119 cells changed, 4,512 nets selected (2,399 changed, 2,113 kept nets over changed cells), 125,333 nets held; first held route 86 markers after pass 20, 73 after pass 23 (passes 21 to 23 at 8 to 12 minutes); marker rounds left 72 and then 106 markers (774 and 573 nets released), so they do not converge; fix, final stage and ECO sign-off not reached; markers in the densest squares of the band (65 to 83% cell area after the ECO's placement)
     - +0.001 (estimate)
     - 0.000
     - -0.080 (estimate)
     - \-
     - 86 (first route)
     - \-
     - eco-6.rst
   * - eco-7
     - 46d85ba, f549aea
     - ECO stage on route-10's base with the 1,464 kept nets in the window x 750 to 1,100 µm, y 900 to 1,000 µm released (5,977 nets routed again): first held route 49 markers after pass 20 (99 minutes), 32 of them held clock wires over changed cells' pins; first marker round, continued by hand with the 16 marker clock nets released, left 75 markers (80 minutes), 41 of them shorts between released nets in the lower half of the window; fix, final stage and ECO sign-off not reached
     - +0.001 (estimate)
     - 0.000
     - -0.080 (estimate)
     - 0 (global route)
     - 49 (first route)
     - \-
     - eco-7.rst
   * - eco-8
     - 6c12c04, cace9d0, 0b93e1b
     - ECO stage's route sessions release every net left without a wire, and the stage repairs hold again after its transition repair; wire checks and diode round tested on the rebuilt base's first detailed route (139 diode nets, every lost wire released; fails on a release one net short); base rebuilt from synthesis, route-10 bit for bit, its fix stage running the changed route code with route-10's report; on route-10's final database the second hold repair added 20 cells (ff hold estimate -0.080 to +0.083 ns), 1,139 cells changed and 6,010 nets released, and the first route session (123,856 nets held; 62 violations after pass 17) was stopped by the session's end; the base's sign-off beside it: SIGNOFF PASS, 30 passed, own checks pass; ECO route, fix, final stage and sign-off not reached
     - +0.001 (estimate)
     - 0.000
     - +0.083 (estimate)
     - 0 (global route)
     - \-
     - \-
     - eco-8.rst
   * - eco-9
     - 1ddd65d
     - ECO stage to its end on route-10's final database, every routed net held and markers left to the fix stage: three route sessions (41, 29 and 3 markers reported), 6,306 nets routed again, 86 markers by the router's check of the whole database; fix stage buffered two frozen registers' nets and routed again 872 nets at and near the markers (63 markers by the router's check); final stage, GDS and views written; ECO sign-off: electrical (6 pins over 0.9 ns), slack and routing (31 markers, 16 shorts) fail, lvs, drc, goals and record not reported by the session's end; no SRAM input other than addr and wmask0 over 0.5 ns; base's sign-off beside it SIGNOFF PASS, 30 passed, own checks pass
     - -0.044
     - -0.050
     - +0.029 (final stage)
     - \-
     - 31 (signoff)
     - 0.825
     - eco-9.rst
   * - clean-3
     - 0713522, 77878d7
     - ``make -j2 signoff`` from an empty build folder: first start stopped in synthesis (two Yosys runs at once under the job server, mended by -j1); base rebuilt, route-10 bit for bit in 4 h 18 min, SIGNOFF PASS 30 passed, record 20 of 20, own checks pass with the census's SRAM lines (worst 0.401 ns at ss); ECO stage repeats eco-9's reports and its first route's violations to pass 16; ECO's placement raises the squares at y 950 to 1,000 µm, x 800 to 950 µm from 72 to 73% to 79 to 81% cell area, eco-9's worst marker square only from 62.5 to 65.5%; rest of the ECO not reached by the record
     - +0.033
     - 0.000
     - +0.045
     - 0 (global route, after repair)
     - 0 (signoff, base)
     - 0.823
     - clean-3.rst
