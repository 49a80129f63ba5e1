# Dibba-FCE

Dibba-FCE is the field-distortion and dynamic-focus correction engine of one
galvo scan head. It takes a target point (x, y, z) every 40 cycles of its
80 MHz core clock, inverts the two-mirror ray model by three Newton steps with
calibrated tangent and secant tables and bicubic residual grids, and returns
the X and Y mirror commands and the focus command on a 50 MHz link. The block
is hardened flat in sky130hd with eight SRAM macros. The specification is
doc/plan.rst and the port-level description is doc/interface.rst.

## Status

The flow and sign-off of both revisions hold every SRAM input other than
`addr` and `wmask0` to the specification's 0.5 ns (section 14.3). The
run-time Liberty copies that they read give those pins the limit
(scripts/make_views.sh), since the kit's view sets it only as a library
default, which the timer applies to output pins alone.

The base revision is run route-10 (record runs/route-10.rst), built from
synthesis with the RTL of commit 826a930 and the flow of commit 89044ca.
The whole `signoff run signoff/dibba_fce.toml` on it gives SIGNOFF PASS
with 30 checks passed in both modes at every corner, the record check
included, and the own checks of scripts/signoff.sh pass. Setup is
+0.033 ns at ss, hold +0.045 ns at ff, the worst transition 1.167 ns
against 1.2, and the worst SRAM input other than `addr` and `wmask0` is
0.401 ns at ss.

The ECO revision is not signed off. The last finished ECO layout is run
eco-9 (record runs/eco-9.rst), which `make eco` builds on route-10 at
commit 1ddd65d, with its GDS and hand-off views; it is the delivered ECO
revision. Its `signoff run signoff/dibba_fce_eco.toml` failed the
electrical, slack and routing checks, and its lvs, drc, goals and record
checks and the own checks had not reported when the session that ran it
ended. Its route over the held wires of the other nets left 31 router
markers and 16 shorts in the densest squares of the logic band, between
x = 790 and 1,060 µm, y = 910 and 990 µm; setup is -0.044 ns at ss on 2
endpoints, and 6 pins are over 0.9 ns at ss (worst 1.044 ns). Hold passes
with 60 ps at every corner, no SRAM input other than `addr` and `wmask0`
is over 0.5 ns at any corner (worst 0.399 ns at ss), and the frozen check
passes. Each miss stands in signoff/pending with its figure. `make -j2
signoff` has not been shown to run in one piece: eco-9's stages ran in
three invocations (see Open items).

Release 1.0 (commit 279c0c9, record runs/release-1.rst) delivered run
route-9 as the base and run eco-4 as the ECO revision. Both were signed off
under configurations that held the SRAM inputs other than `addr` and
`wmask0` to the design-wide 1.2 and 0.9 ns, and neither is shown to meet
the specification's 0.5 ns on them. Route-9's final layout, rebuilt bit
for bit in its clone, has 106 such pins over 0.5 ns at ss (worst 1.075 ns
on `din0`, by the flow's extraction) and 21 at tt; eco-4 was not measured
(see Open items). Release 1.0's ECO stage, which routes the whole block
again, runs at commit 279c0c9.

![Routed block, run route-10](runs/route-10.png)

The picture is the routed block of run route-10, drawn by
scripts/layout_image.py: the trig, XY and focus SRAM rows in the north and
south, the logic band between them, the sample port registers at the west
edge, the command port registers at the east edge north of the keep-out,
and the keep-out at the southeast corner. Earlier pictures, and the record
of every run that decided something, are in runs/ (table runs/runs.rst).

The targets and the measured results are given in the following table. Each
figure names the commit and the run that produced it. The rows of the ECO
revision are those of run eco-9 at commit 1ddd65d, on route-10's base,
whose sign-off had not ended when the session that ran it did; the figures
of its sign-off that are not given here were not kept.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample interval | 40 cycles | 40 cycles; the sustained workload run passes on the base's final netlist too | signoff bench, bench_interval_cycles, fe32707; signoff gatesim (final/test=workload), run route-10 |
| Port latency, largest | 56 cycles | 52.52 cycles (51.95 at nominal clocks) | signoff bench, bench_max_latency_cycles, fe32707 |
| Latency, constant (requirement 3) | constant | miss at the port: 50.8 to 54.0 core cycles with cmd_ready held at 1, at most 56 after a late synchronizer resolution, moving with the phase of clk_link; constant only at the FIFO write, edge 46 for every packet; the bench sees one value (51.95 cycles) only at exactly 80 and 50 MHz; the chip's choices are given in the integration notes, section 4.4 | interface, section 3.2; bench latency check, fe32707 |
| Command error after three steps | 1 command LSB | 0.31 command LSB | model/sweep.py |
| Focus error, formed at θ2 | 1 focus LSB | 0.13 focus LSB | model/sweep.py |
| Bench runs | all pass | 10 of 10 | signoff bench, fe32707; again in run route-10 |
| Coverage, lines and branches | 90% | 100% of 476 lines, 100% of 304 branches | signoff coverage, run route-10 |
| Mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20); the same 4 survivors as at the freeze | signoff mutants, run route-10 (RTL 826a930) |
| Control outputs known after reset | no X | pass, RTL and the base's final netlist | scripts/check_four_state.sh, run route-10 |
| Cells with scan | planned size 107,193 at synthesis (first estimate about 38,000); limit 214,000 | 107,193 after synthesis | run place-2 |
| Die area | at most 5,681,000 µm² | 3,188.26 x 1,781.60 µm = 5,680,204 µm² | run place-2 |
| Standard-cell area | 0.45 mm² (plan estimate) | 0.568 mm² after synthesis, 0.823 mm² routed by signoff (antenna diodes included) | runs place-2 and route-10 |
| Utilization at the floorplan | 45% | 45.0% (47.0% placed) | scripts/check_floorplan.tcl, run place-2 |
| Die, 1.8:1 | about 3,045 x 1,691 µm | 3,188.26 x 1,781.60 µm | run place-2 |
| Placed setup WNS, clk_core, slow corner | -0.625 ns or better | -0.074 ns | run place-2 |
| Placed setup WNS, clk_link, slow corner | -0.625 ns or better | +4.487 ns | run place-2 |
| Setup after the clock tree, clk_core, slow | 0 ns or better | -0.109 ns, 12 endpoints; hold +0.030 ns fast | run route-10 |
| Global-route overflow | 0 | 2 cells, 0 after repair | run route-10 |
| Setup at global route after its repair, clk_core, slow | 0 ns or better | +0.012 ns; hold +0.056 ns fast | run route-10 |
| Setup, routed, flow's extraction, clk_core, slow | 0 ns or better | -0.145 ns (14 endpoints) before the repair round, -0.008 ns (1) after it, +0.033 ns after the fix stage | flow/repair.tcl and flow/eco_fix.tcl, run route-10 |
| Whole sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record 20 of 20 against runs/signoff.csv | signoff run signoff/dibba_fce.toml, run route-10 (commit 89044ca) |
| Setup, every mode and corner, by signoff | 0 ns or better | pass, +0.033 ns at ss in func (u_raymodel.op_1[10] to u_raymodel.u_unit_0.sum[26]) | signoff slack, run route-10 |
| Hold, every mode and corner, by signoff | 0 ns or better | pass, +0.045 ns at ff in func and shift | signoff slack, run route-10 |
| Max transition | 1.2 ns | pass, worst 1.167 ns at ss, u_focus_0.u_sram/addr0[6], by signoff; 1.180 ns at place53266/A by the census on the same parasitics | signoff electrical, scripts/eco_census.tcl, run route-10 |
| Max transition, SRAM inputs other than addr and wmask0 | 0.5 ns in both revisions | base: pass, worst 0.401 ns at ss (din0), 0.253 at tt, 0.177 at ff. ECO revision, run eco-9: 0 of the 280 pins other than the clocks over at every corner by the query, worst 0.399 ns at ss (`u_xy_00.u_sram/csb0`), 0.253 at tt, 0.177 at ff. Release 1.0: held to 1.2 and 0.9 ns; route-9's final layout has 106 pins over at ss (worst 1.075 ns, din0), 21 at tt and none at ff, by the flow's extraction; eco-4 not measured | signoff electrical with the Liberty copies of scripts/make_views.sh, runs route-10 and eco-9; worst figures by a query of every SRAM input pin run by hand (run records) |
| Max capacitance | Liberty limits | pass, worst u_xy_10.u_sram/dout0[21] 25.52 fF against 27.56 | signoff electrical, run route-10 |
| Clock port skew, clk_core | 0.5 ns | pass at ss, tt and ff, 0.276 ns at ss | signoff clocks, run route-10 |
| Clock-pin slew at tt | 150 ps | 92.8 ps, worst of 3,687 pins | signoff clocks, run route-10 |
| Nets over the ECO's 0.9 ns, hold endpoints under 20 ps | for the ECO revision | 121 nets (451 pins) at ss, none at tt or ff; no hold endpoint under 20 ps; on sign-off's parasitics | scripts/eco_census.tcl, run route-10 |
| Hold buffers | under 8% of cell area | 0.20% (164 buffers) at the final stage | scripts/check_hold_clock.tcl, run route-10 |
| Macro clock pins against their registers | within 0.5 ns | pass, all 32 pin checks within -0.138 to +0.232 ns | scripts/check_hold_clock.tcl, run route-10 |
| Scan chains | 8, none mixing clocks | 6 x 515 and 1 x 516 on clk_core, 81 on clk_link; shift passes on the final netlist | scripts/check_scan_shift.sh, run route-10 |
| Detailed-route markers | 0 | 0 | router and signoff routing, run route-10 |
| Static IR drop, fed at the met5 strap ends | 3% per rail | 0.36% (6.5 mV), worst rail | signoff ir, run route-10 |
| Antenna rule | 0 nets | 0 nets after the repair round's three diode rounds | signoff antenna, run route-10 |
| LVS | clean | clean | signoff lvs, run route-10 |
| DRC by the kit's deck | clean | clean (density not checked) | signoff drc, run route-10 |
| Gate-level simulation, synthesized and final netlists | all runs pass | pass | signoff gatesim, run route-10 |
| Equivalence, final netlist against synthesis and RTL | proved | pass (4 of 4,055 register next states against the RTL by 64 random runs of 20,000 cycles) | signoff equiv and rtl, run route-10 |
| Whole sign-off, ECO revision | SIGNOFF PASS | miss: not signed off; electrical, slack and routing fail, lvs, drc, goals and record had not reported when the session ended; frozen, antenna, gatesim, rtl, equiv, mutants, clocks, power, ir and the other checks that ended pass (release 1.0's eco-4 on route-9: SIGNOFF PASS, with those SRAM inputs at 0.9 ns) | signoff run signoff/dibba_fce_eco.toml, run eco-9 (commit 1ddd65d) |
| ECO cells added | at most 1,200 | not reported by sign-off; the ECO and fix stages count 634 without their 150 diodes | stage reports, run eco-9 |
| ECO cells moved | at most 400 | not reported by sign-off; the stages count 314 (308 and 6) | stage reports, run eco-9 |
| ECO nets routed again | at most 6,281 | not reported by sign-off; the ECO stage routed 6,306 nets again and the fix stage 1,038, so likely over | stage reports, run eco-9 |
| ECO frozen design | ports, pins, pin order, outline, clock tree and logic unchanged | pass | signoff frozen, run eco-9 |
| ECO setup, every mode and corner | 0 ns or better | miss: -0.044 ns at ss in func on 2 of 9,739 endpoints (TNS -0.050 ns), u_raymodel.op_1[10] to u_raymodel.u_unit_0.sum[26]; +0.050 ns by the fix stage's estimate before its route | signoff slack, run eco-9 |
| ECO hold with 60 ps, every mode and corner | 0 ns or better | pass; +0.029 ns at ff by the final stage | signoff slack and the final stage, run eco-9 |
| ECO max transition | 0.9 ns | miss: 6 pins over at ss in both modes, worst _111345_/A 1.044 ns | signoff electrical, run eco-9 |
| ECO routing, LVS and DRC | clean | miss: 31 router markers (met1 spacing 2, met2 spacing 8, met1 shorts 12, met2 shorts 9), 16 shorts between nets; LVS and the kit's DRC deck not reported | signoff routing, run eco-9 |
| ECO antenna rule | 0 nets | 0 nets | signoff antenna, run eco-9 |
| ECO sample interval and port latency | 40 cycles, at most 56 | the sustained workload run passes on the ECO revision's final netlist | signoff gatesim (final/test=workload), run eco-9 |
| ECO clock-pin slew at tt, port skew | 150 ps, 0.5 ns | pass (figures not kept) | signoff clocks, run eco-9 |
| ECO power and IR drop | 3% per rail | pass (figures not kept) | signoff power and ir, run eco-9 |
| ECO census | listed: nets over 0.9 ns, hold endpoints under 20 ps | not run on eco-9 | scripts/eco_census.tcl |
| ECO own checks | pass | not run on eco-9 | scripts/signoff.sh eco |

The cell count is 2.8 times the plan's estimate, while the area is 26% above
it. The synthesis script maps for delay into many small cells (52,000 of them
nand2_1), which the count shows more than the area does. `LANES` was tried at
12 only. The lanes are fed by four banks that give four nodes a cycle, so 12
lanes (four nodes times three residuals) is the only width that the bank
bandwidth uses in full. The RTL rejects any other value.

## RTL freeze

The RTL was frozen at commit fe32707. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. `make ci` runs `signoff` coverage with the bench and the mutants on
every landing.

| Figure | At the freeze (fe32707) | Now (826a930) | Source |
|---|---|---|---|
| `LANES` | 12 | 12 | rtl/dibba_fce.v |
| Synthesized cells | 107,193 | 107,060 | Yosys statistics, build/dibba_fce/reports/1_synth_stat.txt |
| Standard-cell area after synthesis | 569,295 µm² (0.569 mm²) | 568,060 µm² | floorplan stage log |
| Die at 45% utilization by the plan's definition | 3,188.26 x 1,781.60 µm (5.680 mm²) | the same | floorplan stage log |

Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 826a930 | fce_bicubic.v: the even-row lanes' copies of `row_first[0]` load from `row_first` in step cycles 1 and 2 instead of from `row` in cycle 0 | Run route-7's global-route timing: the worst setup endpoints (-0.323 ns, `u_bicubic.g_bank[1].product_focus[29]`) started at `u_bicubic.row_first[0]`. Yosys had merged the two `(* keep *)` copies, loaded alike from the same input, into `row_first[0]` itself, so the lane copies of the earlier fix did not exist in the netlist. Loaded in cycles of their own, they stay two registers. Bench 14 of 14, coverage 3 of 3, mutants 2 of 2 with the same four survivors, four-state check pass |

## Open items

- The ECO revision (run eco-9) is not signed off: its route over the held
  wires of the other nets has not cleared the densest squares of the logic
  band in four forms. In eco-6 the marker rounds left 86, 72 and 106
  markers; in eco-7, with the kept nets of the window x = 750 to 1,100 µm,
  y = 900 to 1,000 µm released, 49 and then 75. Eco-9 holds every routed
  net, routes again the kept clock nets over changed cells and leaves the
  markers to the fix stage: the router's check of the whole routed
  database found 86, 80 of 107 after the first session's pass 15 lay in
  the square x = 850 to 900 µm, y = 900 to 950 µm, and at the worst spot
  a held clock wire runs between the clock and D pins of a flop whose
  nets were released. The fix stage routed again the 872 nets at and near
  them, which left 63 markers by the router's check and 31 by sign-off's,
  and took setup from +0.050 ns (its estimate before that route) to
  -0.044 ns. On the ECO's placement (run clean-3, whose ECO stage repeats
  eco-9's reports) the ECO raises the squares at y = 950 to 1,000 µm,
  x = 800 to 950 µm, from 72 to 73% cell area to 79 to 81%, the densest
  of the band, but the square of eco-9's worst markers only from 62.5 to
  65.5%, so density alone does not explain that spot (scripts/eco_density.tcl,
  runs/clean-3.rst). The incremental global route can take
  the wires off nets that the stage had not released (eco-5, eco-6 and a
  trial of eco-8); they are counted and routed again, and the cause is not
  found.
- Eco-4, release 1.0's ECO revision on route-9, was not measured against
  the 0.5 ns limit of the SRAM inputs other than `addr` and `wmask0`, nor
  for sign-off's `nets_rerouted`; it is no longer the delivered ECO
  revision. Rebuilding it needs release 1.0's ECO stage at commit 279c0c9
  on route-9's final database.
- Requirement 3 asks for a constant latency from sample to command. Only
  the reply's write into the command FIFO is constant (edge 46); at the
  port the reply is transferred 50.8 to 54.0 core cycles after acceptance,
  at most 56, as the phase of `clk_link` drifts (the Dibba-FCE interface,
  section 3.2). The integration notes, section 4.4, give the chip's two
  ways to a fixed delay. The RTL is unchanged.
- The frequency bounds of the interface, section 1 (`clk_link` at 3 MHz or
  faster, `clk_core` at least as fast as `clk_link`) were derived from the
  design's cycle counts and checked with a scratch copy of the bench under
  Verilator that is not kept. The bench itself runs at the nominal clocks
  and a few link periods near them: its reset deadline and stall watchdog
  assume those clocks and fail at a slow link. A core clock slower than
  `clk_link` breaks the minimum reset length for a link reset alone (seen
  with a 20 ns link and a 60 ns core period), which the interface now
  excludes.
- Release 1.1 is not finished: its ECO stage routes only the nets that its
  repair changed and the kept nets over its cells, and its ECO revision
  (eco-9) is not signed off (above).
- The base's post-route repair round still routes the whole block again
  whenever it changes a cell (81 minutes in route-9, 91 in eco-5's rebuild,
  157 in route-10, whose setup it then left at -0.008 ns for the fix stage
  to clear).
  Routes over kept wires met DRT-1231 on unchanged cells' pins there (runs
  route-5 and route-6); the cause was never isolated. The round is an input
  of the base's stages and stays as it is, so that the base is rebuilt bit
  for bit.
- Clock arrival differs by about 0.4 ns between launch and capture on the
  worst array and bicubic paths (route-4: 4.305 against 3.889 ns). Not a
  sign-off limit, but it costs setup.
- flow/cts.tcl creates the inner-net and far-sink leaf buffers with two
  copies of the same seven lines.
- The ECO's route loop (flow/eco_common.tcl, `eco_route`) repeats about 20
  lines of the repair round's loop in flow/round.tcl, and
  flow/eco_route.tcl opens its session with the same 14 lines as
  flow/round_route.tcl. The round's files are inputs of the base's stages,
  so a shared procedure there would rerun the base's routing; the ECO keeps
  its own copies. scripts/clock_regions.tcl opens each corner's session as
  scripts/eco_census.tcl does (about 8 lines), and flow/eco_fix.tcl opens
  its walk over every net's wire shapes near the markers with the same six
  lines as the walk over changed cells in flow/eco_common.tcl.
- `make -j2 signoff` has not run in one piece. At 8 threads the base's
  stages took 262 minutes from an empty build folder (run eco-8), the ECO
  stage 97 minutes and its fix stage about 70 (run eco-9), and the ECO
  revision's sign-off runs after them, so the whole run takes about eight
  and a half hours. Eco-9's stages ran in three invocations in eco-8's
  build folder, and its sign-off had not ended when the session that ran
  it did. Run clean-3 started it from an empty build folder: after a mend
  of the synthesis recipe (two Yosys runs at once under `make -j2`), the
  base came out route-10 bit for bit in 4 hours 18 minutes, and its ECO
  stage was in its first route session at the record's commit.
- The release runs were made in the working checkout on the same layouts as
  the clean checkout's, and not in the clone, where the lock check has no
  locked limits to compare with (runs/release-1.rst).
- Four mutants of the first draw survive, and the tool's proof did not
  decide them within its time. Each was run beside the unmutated design
  through all ten bench runs, with every output compared at every clock edge
  (a scratch bench, not kept); no output differed, while the same comparison
  does flag a mutant that the bench catches. By the reasoning below, three
  can change no output under any input, and the fourth only under a link
  reset shorter than the specification's minimum, so no test was added.
  - `fce_bicubic.v`, the XY read enable widened to step cycle 0: the extra
    read reaches the lane product of cycle 3, which cycle 4 overwrites
    before the sums read it in cycles 5 to 8, and a configuration access
    already holds its own bank's select.
  - `fce_solver.v`, `out_go` not cleared by `core_hold`: it shows only when
    `core_hold` is high for exactly the one core cycle of step 3, cycle 12.
    The link reset holds `core_hold` for at least three cycles, so that
    takes an `rst_link_n` pulse in test mode under 40 ns, against the
    145 ns minimum of the specification (section 10.3), where even the
    unmutated design may lose a word. A sweep of 4 ns pulses with the link
    at 20.37 ns did show it.
  - `fce_raymodel.v`, bit 24 of the sign extension of `gain_sub_x`: that
    value is 2^48 + 2^26 - 1 - θ² with θ² at most 2^46, so its bit 23 is
    always 0 (never 1 in 1,430 GAIN operations of the bench).
  - `fce_trig.v`, the secant register loaded in every cycle: it differs only
    in step cycle 4, and the ray model reads the secants only in cycles 5 to
    11 (no read in cycle 4 among 14,755).
- The bench's ten runs take 67 s of simulation on RTL in all (sign-off of
  run route-10), over the 40 s that the sign-off tool asks for to keep
  gate-level simulation and mutants short (a note of its bench check, which
  passes). The largest are the three
  pattern runs and `link_reset`, about 9 s each.

## Use

The project needs these tools, all on the `chip` machine: `signoff` (the
sign-off command, which judges the design), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3. The sky130A kit is read from `$PDK_ROOT`.

The test command is

    make ci

which runs the model sweep, checks the committed vectors against the model,
runs `signoff run signoff/dibba_fce.toml --only lock,design,bench,coverage,mutants`,
the four-state check, the flow through placement, the floorplan check (and
its failure on a moved pin) and `signoff run --early` on the placed database.
`.ci/run` installs the Debian packages it needs and calls it.

Other targets:

| Target | Result |
|---|---|
| `make views` | run-time SRAM views in build/views: the LEF with gate areas, the flow's Liberty and sign-off's Liberty, both with 0.5 ns on the inputs that have no limit of their own |
| `make synth` | ORFS synthesis, build/dibba_fce/1_synth.v |
| `make floorplan`, `make power`, `make place` | the project's own stages, one database each |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make scan`, `make cts`, `make route`, `make droute`, `make repair`, `make fix`, `make final`, `make gds`, `make picture` | the stages after placement; `route` routes globally and repairs setup, hold and antennas on the global routes (flow/route.tcl, then flow/groute_repair.tcl in a session of its own); `repair` repairs the routed block on extracted wires and routes the whole block again; `fix` sizes cells for the last misses on the routed database and routes only their nets over the kept wires (flow/eco_fix.tcl with the base's constraints) |
| `scripts/check_scan_shift.sh DB REPORT` | shift simulation through every chain |
| `CHECK_DB=DB openroad -exit scripts/check_hold_clock.tcl` | hold-buffer share and macro clock skew |
| `CENSUS_DB=DB [CENSUS_PARASITICS=FOLDER] openroad -exit scripts/eco_census.tcl` | nets over 0.9 ns and hold endpoints under 20 ps, by mode, corner and region, and the count over 0.5 ns and worst slew of the SRAM inputs other than `addr` and `wmask0`, on per-corner SPEFs |
| `DENSITY_DB=DB [DENSITY_REFERENCE=DB] [DENSITY_WINDOW="x0 y0 x1 y1"] [DENSITY_SQUARE=UM] openroad -no_init -exit scripts/eco_density.tcl` | cell area and signal pins in squares of 50 µm, densest first, with the cells that a reference layout does not have or that changed master |
| `make eco` | the ECO revision from the base's final database, in build/eco: repair for 60 ps of hold uncertainty and 0.9 ns, hold repaired again after the transition and setup repair, then the route of only the nets that the repair changed and of the kept nets over its cells, over the kept wires of the rest (flow/eco.tcl, flow/eco_common.tcl, one route session each in flow/eco_route.tcl with nets held by flow/eco_hold.tcl; every routed net is held, and a kept clock net over a changed cell is routed again; a diode round routes again every net whose wire it took off or whose cell it moved, clock nets included, each session releases any net left without a wire and reports it, and the last session stops if a net of two or more pins has no wire), then the in-place fix of the routed database's last misses (flow/eco_fix.tcl: drivers sized for slew and setup, a buf_8 after a frozen register that drives its net over the reserve, and the markers found by the router's check of the whole database (flow/eco_drc.tcl) routed again with every signal net within 3 µm of them and every clock net with a pin there), final stage and GDS |
| `make check-eco-wires [ECO_TEST_DB=DB]` | the ECO route's wire checks and diode round on a routed database (scripts/eco_wires_test.tcl; default the base's first detailed route, build/dibba_fce/5_route_first.odb): they pass as read, fail and name the nets once two wires are taken off, and a diode round returns every net whose wire it took off |
| `make -j2 signoff` | both revisions, their views, both sign-off configurations and the own checks (scripts/signoff.sh); the base's part (`make signoff-base`) runs beside the ECO stages (`make signoff-eco`) |
| `CLOCKS_DB=DB CLOCKS_PARASITICS=FOLDER [CLOCKS_REFERENCE=DB CLOCKS_REFERENCE_PARASITICS=FOLDER] openroad -exit scripts/clock_regions.tcl` | clock insertion delay and skew by region at ss, tt and ff, and with a reference layout every sink's arrival compared at ss and ff |
| `make handoff [REVISION=eco]` | hand-off views of a revision in build/handoff/REVISION: GDS, abstract LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF by corner, SDC by mode |
| `make early` | `signoff run --early` on the placed database |
| `signoff run signoff/dibba_fce.toml -j 12` | the whole sign-off on build/dibba_fce's final database and GDS (`-D layout=FOLDER` for a trial layout) |
| `python3 model/sweep.py` | convergence and focus accuracy over the field |
| `python3 model/geometry.py` | supported range of d + z, z and e, from wraps and command error |
| `python3 model/gen_vectors.py` | regenerates tests/cases/*.hex |

build/ holds every generated file. A stage reruns when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the self-checking bench and the four-state bench |
| model/ | the bit-exact reference model, calibration data, sweep and vector generator |
| tests/cases/ | generated vectors (packet and expected reply) |
| tests/faults/ | deliberately broken patches that show an own check failing |
| constraints/ | SDC by mode |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | views, stamps, own checks, CI |
| signoff/ | the locked limits and the sign-off configuration |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
