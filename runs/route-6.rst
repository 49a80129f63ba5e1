==========================================================================================================
Run route-6: the block rebuilt from synthesis, the repair round's routes in sessions of their own
==========================================================================================================

This run rebuilt the block from synthesis on a new machine of the same kind,
with the committed flow of commit 80694fe through detailed routing (8
threads for every stage), and then started the post-route repair stage with
the round's detailed routes moved into sessions of their own (this run's
commit).

Rebuild
=======

Every stage through detailed routing repeated run route-5's figures
exactly, as a pinned thread count should:

::

    report: cts clk_core slow setup WNS -0.103 ns TNS -0.336 ns (6 failing endpoints)
    report: cts clk_core fast hold worst 0.050 ns TNS 0.000 ns (0 failing endpoints)
    report: cts clk_core arrival mean 4.170 ns, from 3.744 to 4.670 ns over 3617 registers
    report: groute overflowing routing cells 4
    report: groute_design clk_core slow setup WNS -1.770 ns TNS -219.509 ns (465 failing endpoints)
    report: groute_setup_1 clk_core slow setup WNS -0.144 ns TNS -0.544 ns (8 failing endpoints)
    report: groute_setup_2 clk_core slow setup WNS 0.002 ns TNS 0.000 ns (0 failing endpoints)
    report: groute antenna diodes 2729
    report: groute antenna violations after repair 0
    report: groute clk_core slow setup WNS -0.023 ns TNS -0.023 ns (1 failing endpoints)
    report: groute cells 128748 area 791335 um2

The same work took longer on this machine. Wall-clock times, 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-6
     - Route-5
   * - Synthesis
     - 4.3 min
     - (not rebuilt)
   * - Placement
     - 42.4 min
     - (not rebuilt)
   * - Clock tree
     - 11.4 min
     - (about the same, not recorded)
   * - Global route
     - 31.8 min
     - (not recorded)
   * - Setup repair on the global routes
     - 1,520 s
     - 617 s
   * - Detailed route
     - 139.7 min
     - 66 min

The detailed router's violation counts after its passes were those of
route-5 (83,681, 60,734, 57,900, then 15,011, 3,338 and fewer).

The round's detailed routes in sessions of their own
====================================================

Route-5's third repair attempt stopped with DRT-1231 (a pin without access
point) on pins of unchanged neighbours of the repair, and its third route
in the same session counted 1,108,704 violations after its first pass. The
router raises DRT-1231 from inside a worker, while it builds the pins of one
routing box, when none of a pin's access points lies in the box; the
workers running at that moment never return their wires to the router's
own copy of the design. That copy was the first suspect for the counts.

The round (flow/round.tcl, flow/round_route.tcl, commit 98de3dc) was
changed to run each detailed route in a new openroad session that reads the
database written before it:

- The repair session repairs, legalizes, routes the changed nets globally,
  repairs the antenna violations on those global routes, and writes
  ``5_2_repair.odb`` with the round's snapshot.
- Each route session runs ``detailed_route``. If it stops with DRT-1231, it
  takes the wires off the nets of the pins named (and off nets that got
  diodes since its last finished route), writes the database and ends with
  code 3; the next session routes from there, up to four such sessions.
- After a finished route, antenna violations get diodes with unchanged cells
  locked, and a route again in the same session, up to three diode rounds.
- The last session fills the block, counts the cells added, resized and
  moved, and writes ``5_3_repair.odb``; the final stage's script extracts
  and reports it, for the ECO revision too.

Result of the repair stage
==========================

The repair session repeated route-5's figures:

::

    report: route_extracted clk_core slow setup WNS -0.269 ns TNS -1.910 ns (17 failing endpoints)
    report: route_extracted clk_core fast hold WNS 0.033 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted pins over the slew limit 50
    report: repair_estimate clk_core slow setup WNS 0.026 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate pins over the slew limit 10
    report: repair of slew and timing took 99 s
    report: repair placement and global route took 147 s
    report: repair nets over the antenna rule before routing 75

The antenna repair on the round's global routes placed 296 diodes. The route
sessions:

::

    report: repair clkbuf_leaf_237_clk_core_regs/X has no access point, clknet_leaf_237_clk_core_regs is routed again
    report: repair clkbuf_leaf_164_clk_core_regs/X has no access point, clknet_leaf_164_clk_core_regs is routed again
    report: repair clkbuf_6_26__f_clk_core_regs/X has no access point, clknet_6_26__leaf_clk_core_regs is routed again
    report: repair _173986_/Y has no access point, _077992_ is routed again
    report: repair delaybuf_2_clk_core/X has no access point, delaynet_2_clk_core is routed again
    report: repair route session 1 ended with code 3 after 500 s
    report: repair route session 2 ended with code 3 after 741 s

Session 3 stopped with DRT-1231 on ``load_slew56941/X`` and
``clkbuf_1_0__f_u_config.u_conv_limit_gate.gclk/X`` (route-5's third-route
pins again) after 856 s, and a fourth session was running when the session
that ran this run had to end; it was stopped there, so the stage wrote no
``5_3_repair.odb``.

The five nets of session 1 are the pins of route-5's first route again; none
of them carries a diode of the round (checked on ``5_2_repair.odb``: 9, 11,
14, 2 and 2 pins, no diode). Session 2, a new session, counted 192,998,
323,011 and then 496,684 violations at 30, 60 and 80% of its first pass, and
session 3 321,820 and 493,875 at 60 and 80%. A new session therefore does not
remove the large first-pass counts of route-5's third route: the router's
in-memory copy was not their cause.

Probe: the routed block alone
=============================

``detailed_route`` (4 threads, ``-droute_end_iter 1``, the flow's libraries
and routing layers) on ``5_route.odb`` itself, the unchanged routed block,
read into a new session:

::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:12:53, elapsed time = 00:03:25

The router keeps the wires that it reads. What breaks the round's route is
in the round's database. Counted on both databases in new sessions:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells PLACED / LOCKED
     - Nets with wires / without
     - Nets with a non-default rule
   * - 5_route.odb
     - 131,477 / 46,517
     - 128,649 / 177
     - 73
   * - 5_2_repair.odb
     - 131,825 / 46,517
     - 128,435 / 443
     - 0

Besides the repair's 348 cells and 266 rerouted nets, the round's database
has the 73 clock trunk nets without their spacing rule but with their wires,
drawn to it. Five of the eight pins that stopped a route are outputs of
clock-tree cells (``clkbuf_leaf_237``, ``clkbuf_leaf_164``,
``clkbuf_6_26__f``, ``delaybuf_2_clk_core`` and the buffer after
``u_conv_limit_gate``); whether the other three lie beside trunk wires was
not checked. The trunk nets are the leading suspect; that was not tested in
this run.

Second attempt: trunk nets routed again
=======================================

The round was changed to take the wires off the trunk nets whose spacing
rule it removes (commit 2aec54d), and the repair stage was run again from
``5_route.odb``. Its repair matched the first attempt's within the noise of
the changed routes (86 s of repair, 130 s of placement and global route, 72
nets over the antenna rule before routing against 75), and its first route
session met DRT-1231 on the same five pins as before. The trunk nets are
therefore not the cause of DRT-1231. The attempt was stopped in that first
route, when the session that ran this run had to end.

Third attempt: every wire off before the incremental global route
=================================================================

With ``round_reroute_all`` (commit 68b0c16) the round took the wires off
every signal net before ``global_route -end_incremental``. That route was
still running after 20 minutes, single-threaded, where the first attempts had
needed 147 s for legalization and global route together; a stack sample of
the session showed it in the global router's maze routing of its changed
nets (``updateDirtyRoutes``). The attempt was stopped there.

Fourth attempt: the global-route stage's reserves
=================================================

The round then took the wires off after the incremental route, and set the
global-route stage's layer reserves (met1 0.45, met2 0.35, met3 and met4
0.10) for its incremental routes (commit 326672f). Legalization and global
route took 146 s. The antenna check, now on the global routes of every net,
found 384 nets over the rule; the repair added 118 jumpers on 88 nets and
506 diodes, and its incremental route stopped:

::

    [INFO GRT-0015] Inserted 506 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Probes on the second attempt's database
=======================================

The guides of every net in ``5_route.odb`` and in the second attempt's
``5_2_repair.odb`` were compared. The incremental global route had changed
the guides of 1,793 nets, 1,583 of which had kept their wires. Four of the
five nets of the first DRT-1231 pins were among them
(``clknet_leaf_164_clk_core_regs``, ``clknet_6_26__leaf_clk_core_regs``,
``_077992_``, ``delaynet_2_clk_core``); ``clknet_leaf_237_clk_core_regs``
was not, though a neighbouring register of its buffer had been resized and
moved by one site.

Two routes (``detailed_route -droute_end_iter 3``) ran on that database in new
sessions:

.. list-table::
   :header-rows: 1

   * - Wires taken off
     - Result
   * - the 1,583 nets whose guides had changed
     - DRT-1231 on ``clkbuf_leaf_237_clk_core_regs/X`` at the start of the
       first pass
   * - every signal net (128,434)
     - no DRT-1231; 10% of the first pass with 0 violations, where the
       earlier routes had stopped, then stopped to free the machine

The wires kept from the block's own detailed route are therefore what the
router cannot take beside the round's changes, and the changed guides are
not the whole cause. Why the pins of unchanged cells lose their access
points was not found.

Fifth attempt: every wire off after the pre-route antenna repair
================================================================

The round (commit 30bfe24) keeps the router's default reserves, as in the
first two attempts, takes the wires off the changed nets before the end of
the incremental route, repairs the antennas with the kept nets checked on
their wires, and then takes the wires off every other signal net
(``round_release_wires``). Its repair session repeated the second attempt's
figures:

::

    report: repair placement and global route took 123 s
    report: repair nets over the antenna rule before routing 72
    report: repair wires taken off 128434 more nets, routed again from their global routes

The route session then routed the whole block from the round's global
routes without DRT-1231, but converged far more slowly than the
detailed-route stage had on the same placement:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, this attempt
     - Minutes
     - Violations, detailed-route stage
   * - 0
     - 105,822
     - 27.9
     - 83,681
   * - 1
     - 82,450
     - 25.2
     - 60,734
   * - 2
     - 79,221
     - 23.1
     - 57,900
   * - 3
     - 36,447
     - 43.6
     - 15,011
   * - 4
     - 24,075
     - 33.2
     - 3,338
   * - 5
     - 20,806
     - 36.5
     - 1,343

The marker report after pass 5 held 14,908 markers (10,000 shorts, 4,876
met1 spacing), and 14,486 of them lay in the 500 × 250 µm box at x 500 to
1,000 µm and y 750 to 1,000 µm: the ray model's multiply-add array, where
route-4's post-route repair had stalled too. Pass 5 used about 3.4 of the 8
threads (2 h 03 min of CPU in 36.5 min). The run was stopped there, after
3 h 15 min of routing, since it would not have ended within the session.

Cause
=====

The guide comparison of the second attempt's database shows where the
array's extra demand comes from. Of the 1,793 nets whose guides the round's
incremental global route changed, 1,289 are centred in that box, and most of
them are nets that the repair did not touch: the router ripped them up and
routed them again around its new cells. Their new guides lie much lower:

.. list-table::
   :header-rows: 1

   * - Layer
     - Guides before the round
     - Guides after it
   * - met1
     - 15,614
     - 14,298
   * - met2
     - 11,512
     - 6,480
   * - met3
     - 4,728
     - 1,472
   * - met4
     - 852
     - 269

A repair session with the global-route stage's reserves and the antenna
check ahead of the wire release (4 threads, stopped after its antenna
repair) changed the guides of 1,701 nets, placed 83 of the round's changed
cells in the array box, and repaired 72 antenna nets with 306 diodes without
GRT-0232. The reserves alone therefore do not keep the router off the
unchanged nets.

Change for the next run
=======================

The unchanged nets must keep the guides that the block's own global route
gave them, which the detailed-route stage routed clean, so that only the
round's changed nets get new global routes. The next attempt restores the
guides of every net that the round did not change after the incremental
global route and its antenna repair. A first trial of that restore on this
database failed its own check (the guides read back in a different order on
net ``_000008_``) and did not reach the router.

Guides restored: probe on the second attempt's database
=======================================================

``round_restore_guides`` (flow/round.tcl) compares each net's guides as a
sorted list without repeats, and gives every net that the round did not
change (same pins, no added, resized, moved or turned cell on it, spacing
rule kept) its guides of before the round back. Run on the second attempt's
database with the snapshot taken from ``5_route.odb`` (4 threads), it
restored the guides of 1,214 nets and found 126,479 unchanged nets with
their own guides; every restored net read back equal. 128,434 of the
128,878 signal nets kept their wires. ``detailed_route -droute_end_iter 1``
then stopped at the start of its first pass with DRT-1231 on the same five
pins as the first and second attempts:

::

    [ERROR DRT-1231] Pin clkbuf_leaf_237_clk_core_regs/X does not have access point
    [ERROR DRT-1231] Pin clkbuf_leaf_164_clk_core_regs/X does not have access point
    [ERROR DRT-1231] Pin clkbuf_6_26__f_clk_core_regs/X does not have access point
    [ERROR DRT-1231] Pin _173986_/Y does not have access point
    [ERROR DRT-1231] Pin delaybuf_2_clk_core/X does not have access point

The changed guides are therefore not the cause of DRT-1231 over kept
wires; the round keeps routing the whole block with every signal wire off
(``round_reroute_all``). Pin access ran on 2,947 pins of 306 unique cell
patterns, as in the detailed-route stage (2,941), so the router did
compute access for the whole block. Why the kept wires of unchanged nets
leave these five pins without an access point is still not known.

Probe: wires off the neighbours of every changed cell
=====================================================

If the kept wires of unchanged cells beside the round's changes were what
the router could not take, taking the wires off every net of every cell
near a changed one should remove DRT-1231. On the second attempt's database
with the guides restored (4 threads), the 614 changed cells (the repair's
cells and the round's diodes) had 24,002 cells within 20 µm east and west
and 6 µm north and south of them, and their nets (25,390 more, about a
fifth of the block) lost their wires. The first pass of
``detailed_route`` then ran without DRT-1231, but ended with 69,936
violations (36,368 met1 shorts, 8,710 met1 spacing), about as many as a
route of the whole block (the detailed-route stage: 83,681), in 37 minutes.
The probe was stopped at the start of its second pass. Keeping the other
wires saves no routing: the released nets crowd into the same array, past
wires that they can no longer move.

Sixth attempt: guides of before the round, then the whole block
================================================================

The round (commit 58decef) restores the guides of the nets that it left
alone after its antenna repair on the global routes, and then takes every
signal wire off and routes the whole block, as the fifth attempt did. Its
repair session repeated the earlier figures (160 s of repair, 195 s of
placement and global route, both with the side-by-side probe running) and
reported:

::

    report: repair_estimate clk_core slow setup WNS 0.026 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate pins over the slew limit 10
    report: repair nets over the antenna rule before routing 72
    report: repair global routes of before the round restored on 1214 unchanged nets, 126479 unchanged nets kept theirs
    report: repair wires taken off 128434 more nets, routed again from their global routes

The whole-block route then counted (8 threads; the probe above ran beside
it with 4 threads through pass 1):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, this attempt
     - Minutes
     - Fifth attempt
     - Detailed-route stage
   * - 0
     - 88,495
     - 24.8
     - 105,822
     - 83,681
   * - 1
     - 67,947
     - 23.0
     - 82,450
     - 60,734
   * - 2
     - 64,098
     - 23.8
     - 79,221
     - 57,900
   * - 3
     - 21,377
     - 33.4
     - 36,447
     - 15,011
   * - 4
     - 8,286
     - 19.1
     - 24,075
     - 3,338
   * - 5
     - 4,961
     - 13.9
     - 20,806
     - 1,343
   * - 6
     - 4,036
     - 13.5
     - \-
     - (not recorded)

The marker report after pass 5 held 4,961 markers (3,321 shorts, 1,629
metal spacing), 4,334 of them in the multiply-add array's box at x 500 to
1,000 µm and y 750 to 1,000 µm. The route was in its pass 7 when the session
that ran it had to end, after 3 h 5 min of routing, and was stopped there;
the stage wrote no ``5_3_repair.odb``. The detailed-route stage had needed
seven more passes from 1,343 violations to none; from 4,036 this route would
have needed more, at 10 to 15 minutes a pass.

Restoring the guides brought the whole-block route close to the
detailed-route stage in its early passes (pass 3: 21,377 against 15,011 and
the fifth attempt's 36,447), so the fifth attempt's extra demand came from
the rerouted unchanged nets, as found. What remains is the array itself:
the detailed-route stage spends most of its 140 minutes there too, and the
round's 614 changed cells add to it.

Density of the array
====================

Counted on ``5_route.odb`` (one thread), the 500 × 250 µm box of the array's
markers holds 8,309 cells (7,497 of them top-level cells of the flattened
netlist, 523 of ``u_raymodel``) with 76,143 µm² of cell area (taps and fill
left out): 60.9% of the box, against 45.9% for the block as sign-off counts
it in route-4. Every route of the block, the round's and the ECO revision's
included, pays for that density in the array. The next run therefore lowers
the placement density over the array, which needs a rebuild from placement;
retiming the partial products, an RTL change, comes after that if the array
still sets the routing time.

Seventh attempt: the sixth repeated
===================================

The sixth attempt's round (commit a86dd2c, unchanged since 58decef) ran
again from ``5_route.odb`` at the start of a session, to see whether the
whole-block route converges when left to run. Every figure repeated the
sixth attempt's up to pass 6 (repair estimate +0.026 ns, 10 slew pins, 72
antenna nets, guides restored on 1,214 nets), then the route went on:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 88,495
     - 25.8
   * - 1
     - 67,947
     - 27.4
   * - 2
     - 64,098
     - 24.1
   * - 3
     - 21,377
     - 38.2
   * - 4
     - 8,286
     - 26.1
   * - 5
     - 4,961
     - 17.6
   * - 6
     - 4,036
     - 18.6
   * - 7
     - 3,273
     - 15.0
   * - 8
     - 2,661
     - 31.0
   * - 9
     - 2,354
     - 19.3
   * - 10
     - 1,594
     - 37.9

Part of the extra time against the sixth attempt comes from other runs on
the machine (a sign-off run at 6 jobs and two placement trials at 6 threads).
Pass 8 used 78 CPU minutes in 31 minutes of wall time with 8 threads, so
most of each late pass waits on a few workers in the array. From pass 5 on,
each pass removes only 12 to 20% of the violations, where the detailed-route
stage went from 1,343 to none in seven passes. The route was stopped after pass
10 (1,594 violations, 5 h 9 min after the stage started) so that the session
could record it, and the stage wrote no ``5_3_repair.odb``. At the late
passes' rate it would have needed several more hours, which leaves no room
for the final stage and a sign-off run in the same session, and every later
change to the block (the ECO revision's included) would pay the same. That
cost, more than the round's logic, is what the flow changes of run place-3
address: a routed block with fewer misses for the round to repair, and a
less dense array for every route.

Sign-off without the repair round
=================================

Since the repair round had not yet finished, the final views were made from
``5_route.odb`` as in route-4, with the scripts of commit a86dd2c: fill (``round_fill``), the final stage
(flow/final.tcl with ``FINAL_INPUT``, SPEF at the three corners) and the GDS
stream of the Makefile's ``gds`` target, in a folder of its own, 4 threads.
The whole ``signoff run signoff/dibba_fce.toml -D layout=FOLDER -j 6`` ran
on it (without ``--record``, 81 minutes of it in DRC):

::

    SIGNOFF FAIL dibba_fce (not signed off): 25 passed; failed: record;
        open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -0.26867 ns (at least 0), u_config.reg_inv_y[1]$_SDFF_PN0_/Q
        to u_raymodel.u_unit_2.sum[15]$_DFF_P_/D; 17 of 9727 endpoints miss, by 1.91 ns in all
    pass hold/func/ss_100C_1v60: 0.26058 ns, scan_in[3] to u_xy_00.addr0_q[7]$_DFF_P_/SCD
    pass hold/func/tt_025C_1v80: 0.09837 ns, same path
    pass hold/func/ff_n40C_1v95: 0.033277 ns, same path
    fail slew/func/ss_100C_1v60: 50 pins over; worst _182819_/B1 2.978 ns (at most 1.2),
        u_config.reg_inv_y[22]$_SDFF_PN0_/SCD 2.969 ns
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst u_config.reg_inv_y[1]$_SDFF_PN0_/Q
        203.9 fF (at most 102.5)
    fail slew/func/tt_025C_1v80 (clocks): 217.96 ps (at most 150), u_trig_y.csb0_q$_DFF_P_/CLK;
        4 of 3682 pins over
    pass port_skew/func/ss_100C_1v60/clk_core: 0.31665 ns (at most 0.5), mean 4.021 ns
    pass port_skew/func/ss_100C_1v60/clk_link: 0.28895 ns (at most 0.6), mean 1.452 ns
    fail nets: 108 nets break an antenna rule
    pass drc deck: ran 236 KLayout rules (no marker); lvs 11 of 11; routing 0 violations
    pass ir drop/VDD: 0.36161 % (at most 3)

The figures against route-4's run of the same kind:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-6
   * - Setup at ss, func
     - -1.181 ns, 200 endpoints
     - -0.269 ns, 17 endpoints
   * - Hold at ff, func
     - passes
     - +0.033 ns
   * - Pins over 1.2 ns of slew at ss
     - 99
     - 50
   * - Pins over their capacitance limit at ss
     - 20
     - 5
   * - Clock pins over 150 ps of slew at tt
     - 15
     - 4
   * - Nets over an antenna rule
     - 92
     - 108
   * - Cell area
     - 788,514 µm²
     - 798,160 µm²
   * - Checks passed
     - 24
     - 25

Sign-off's setup figure at ss equals the flow's own figure on the kit's
extraction of the same database (``route_extracted clk_core slow setup WNS
-0.269 ns``, repair stage log), so the flow's timing and sign-off's now
agree to within a picosecond. The worst path starts at a configuration
register whose net also breaks its capacitance limit, the kind of net that
the repair round buffers (its estimate: +0.026 ns, 10 slew pins). The
antenna misses are those that the round's antenna repair handles. The record
check failed because cell area, power, wire length and excepted endpoints
moved from route-3's recorded figures. The four slow clock pins were not
traced in this run.

The project's own scripts on the same final database:

::

    SCAN PASS: 8 chains, 96 bits shifted through each
    check_hold_clock: pass  hold buffers 148, 1481 um2, 0.19% of cell area 798164 um2 (limit under 8.0%)
    check_hold_clock: FAIL  u_focus_1.u_sram/clk1 max insertion 4.681 ns, registers 4.033 ns, skew +0.648 ns (limit 0.50)
    check_hold_clock: FAIL  u_xy_11.u_sram/clk1 max insertion 4.676 ns, registers 4.127 ns, skew +0.549 ns (limit 0.50)
    check_hold_clock: 2 failed
    FOUR-STATE PASS: 1053 checks of smp_ready and cmd_valid
    census: func ss_100C_1v60: 152 nets over 0.9 ns transition (530 pins), 0 hold endpoints under 20 ps
    census: func tt_025C_1v80: 5 nets over 0.9 ns transition (22 pins), 0 hold endpoints under 20 ps
    census: func ff_n40C_1v95: 1 nets over 0.9 ns transition (4 pins), 0 hold endpoints under 20 ps

The other 30 macro clock pin checks pass. The two misses are read-port clock
pins whose maximum insertion lies 0.55 to 0.65 ns after their registers'
mean; route-4 passed this check. Read on the same database, both macro
buffers (``clkbuf_macro_u_focus_1_u_sram_clk1`` at x 2,344 µm and
``clkbuf_macro_u_xy_11_u_sram_clk1`` at x 1,805 µm, both at y 49 µm, the
macros' south edge) hang on ``clkbuf_inner_41`` (17 sinks) at (1,836, 256)
µm in the channel between the two south-row macros, 200 to 510 µm from
them. Of the
census's 152 slow nets at ss, 79 lie in the band at x 500 to 1,000 µm, the
multiply-add array (route-4: 263 nets).
