=======================================================================
Run route-5: setup repaired on the global routes, far clock sinks
=======================================================================

This run rebuilt the block from the clock tree stage with commits f086092
and 94997f5 (8 threads for every stage); synthesis, floorplan, placement and
scan are those of run route-4, whose inputs did not change.

Diagnosis on route-4
====================

The worst path of route-4 at sign-off (-1.181 ns, ``u_raymodel.op_1[6]`` to
``u_raymodel.u_unit_0.sum[32]``) was timed again on route-4's databases at
the slow corner:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Slack (ns)
     - Load of ``_177746_`` (nand2_1, pF)
     - Its delay (ns)
   * - Tree stage, placement estimate (scale 1.3)
     - +0.211
     - 0.033
     - 0.726
   * - Global route stage, global-route parasitics
     - -1.189
     - 0.055
     - 0.995
   * - Detailed route, kit's maximum-RC extraction
     - -1.181
     - 0.065
     - 1.232

The global routes predict the extraction within 8 ps on this path, while the
placement estimate misses by 1.39 ns: the long nets of the array (the
fanout-45 buffer tree of ``op_1`` and the partial products behind it) route
about twice as long as their Steiner estimate, against 1.26 times on average.
Launch and capture clock arrival differ by 0.42 ns on the path as well
(4.305 against 3.889 ns). Route-4 repaired setup only at the tree stage (on
the estimate) and after detailed routing, where 433 resized cells in the
array made the incremental detailed route fail to converge.

Clock-pin slew on route-4's final database at tt (limit 150 ps): the pins
over the limit lay 380 to 776 µm from the buffer that drove them (the lane
clock gate of ``u_bicubic`` 776 µm, ``u_trig_y`` port-1 read registers 452
to 509 µm, the ``u_fifo`` command column 376 to 397 µm from one clk_link
leaf, the ``u_link_reset`` synchronizer 652 µm).

Changes
=======

- Setup repair on the global routes, ahead of detailed routing, in a stage
  of its own (flow/groute_repair.tcl): two passes of sizing-first repair with
  a 0.1 ns margin, each followed by legalization and an incremental global
  route, then hold. A trial on route-4's global routes took -1.303 ns to
  -0.170 ns in 577 s, and -0.355 ns after legalization.
- Incremental global routing takes ``-allow_congestion`` at its start. The
  first attempt of this run stopped with GRT-0232 inside the repair.
- In the session that ran the first global route, each repair move rerouted
  its nets with the router's maze and overflow passes over the whole grid;
  the second and third attempts made no move in 10 and 20 minutes (the
  main thread inside ``FastRouteCore::run`` under
  ``EstimateParasitics::updateParasitics``). The repair now reads the
  written database in a new session, as the trial did.
- Clock sinks over 200 µm from their leaf buffer get a buffer beside them:
  22 buffers in this placement. Nets that feed an SRAM clock pin are no
  longer used to feed port leaves.
- The post-route round repairs the antenna violations of the routed block
  ahead of its first detailed route (a trial on route-4: 414 diodes for 70
  nets), and clears the tie cells' padding before fill.

Stages
======

Tree stage (placement estimate) and the global-route stages, slow-corner setup
and fast-corner hold on clk_core:

::

    report: cts clk_core slow setup WNS -0.103 ns TNS -0.336 ns (6 failing endpoints)
    report: cts clk_core fast hold worst 0.050 ns TNS 0.000 ns (0 failing endpoints)
    report: cts clk_core arrival mean 4.170 ns, from 3.744 to 4.670 ns over 3617 registers
    report: cts sample port registers from -0.022 to +0.111 ns of the mean
    report: cts leaf buffers for far sinks 22
    report: groute overflowing routing cells 4
    report: groute_design clk_core slow setup WNS -1.770 ns TNS -219.509 ns (465 failing endpoints)
    report: groute_setup_1 clk_core slow setup WNS -0.144 ns TNS -0.544 ns (8 failing endpoints)
    report: groute_setup_2 clk_core slow setup WNS 0.002 ns TNS 0.000 ns (0 failing endpoints)
    report: groute setup repair took 617 s
    report: groute overflowing routing cells after repair 0
    report: groute antenna diodes 2729
    report: groute antenna violations after repair 0
    report: groute clk_core slow setup WNS -0.023 ns TNS -0.023 ns (1 failing endpoints)
    report: groute clk_core fast hold worst 0.049 ns TNS 0.000 ns (0 failing endpoints)
    report: groute cells 128748 area 791335 um2

The first pass resized 2,640 cells up, inserted 188 buffers and swapped pins
on 352 cells; the second inserted 24 buffers. Antenna repair at global route
found 1,091 violations, put 453 jumpers on 420 nets and placed 2,277
diodes.

Detailed routing took 66 minutes (36.6 in route-4): 83,681 violations after
the first pass, 57,900 after the third, none at the end. The 2,640 cells
sized up on the global routes make the array denser to route.

::

    report: route antenna violations 108
    report: route DRC markers 0
    report: route clk_core slow setup WNS -0.018 ns TNS -0.018 ns (1 failing endpoints)
    report: route clk_core fast hold worst 0.049 ns TNS 0.000 ns (0 failing endpoints)

Post-route repair stage
=======================

On the kit's extraction of the routed block (slow at maximum RC, typical at
nominal, fast at minimum RC), before the repair:

::

    report: route_extracted clk_core slow setup WNS -0.269 ns TNS -1.910 ns (17 failing endpoints)
    report: route_extracted clk_link slow setup WNS 4.893 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted clk_core typ hold WNS 0.098 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted clk_core fast hold WNS 0.033 ns TNS 0.000 ns (0 failing endpoints)
    report: route_extracted pins over the slew limit 50
    report: repair_estimate clk_core slow setup WNS 0.026 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate clk_core fast hold WNS 0.033 ns TNS 0.000 ns (0 failing endpoints)
    report: repair_estimate pins over the slew limit 10
    report: repair of slew and timing took 48 s
    report: repair placement and global route took 80 s

Against route-4 on the same extraction: setup -1.181 ns on 200 endpoints
became -0.269 ns on 17 before the post-route repair, and the repair's estimate
is +0.026 ns with 10 slew misses, from 48 s of repair (route-4: 153 s and 433
resized cells). Hold holds at every corner.

The first attempt of the stage stopped in the antenna repair ahead of the
round's first detailed route: the global router dropped the trunk spacing
rule on ``clknet_0_clk_core_regs`` (GRT-0273) and then stopped with GRT-0183
(heap underflow during 3D maze routing) on a signal net, after 273 diodes for
91 nets. The round now takes the spacing rule off every net when it starts;
the trunk is routed by then and unchanged nets keep their wires.

The second attempt stopped at the detailed router with DRT-0352 (input route
guides are congested): the round's incremental global route had been allowed
to end with overflow (GRT-0115). The round's closing incremental route no
longer allows congestion, and a third attempt was started with both causes
removed.

The third attempt passed the incremental global route without overflow (90 s)
and the antenna repair, and then met DRT-1231 (a pin without access point) on
pins of unchanged neighbours of the repair: five at the first route (four
clock buffers of clk_core and one logic cell), one at the second. The round
destroyed those nets' wires and routed again each time. The third route
counted 1,108,704 violations after its first pass and stopped again with
DRT-1231 on two more pins (``load_slew56941/X`` and a clock buffer of
``u_config``'s clock gate), at the round's limit of three access rounds. No
repaired database exists from this run. The count of the third route's first
pass suggests that its guides, after three rounds of destroyed wires, no
longer fit the block; the cause is not yet found. The next attempt should
destroy every wire and keep the guides, which took 20 minutes and kept slack
within 7 ps on another block, or route the repair's few changes (48 to 56 s of
repair, 10 slew misses by estimate) without diodes first.
