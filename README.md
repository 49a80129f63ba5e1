# Dibba-FCE

Dibba-FCE is the field-distortion and dynamic-focus correction engine of one
galvo scan head. It takes a target point (x, y, z) every 40 cycles of its
80 MHz core clock, inverts the two-mirror ray model by three Newton steps with
calibrated tangent and secant tables and bicubic residual grids, and returns
the X and Y mirror commands and the focus command on a 50 MHz link. The block
is hardened flat in sky130hd with eight SRAM macros. The specification is
doc/plan.rst and the port-level description is doc/interface.rst.

![Routed block, run route-6](runs/route-6.png)

The picture is the routed block of run route-6 (routed by the flow of commit
80694fe, final views made at commit a86dd2c without the post-route repair
round), drawn by scripts/layout_image.py: the
trig, XY and focus SRAM rows in the north and south, the logic band between
them, the sample port registers at the west edge, the command port registers
at the east edge north of the keep-out, and the keep-out at the southeast
corner. Earlier pictures are in runs/.

## Status

The block is not signed off. The RTL, the bench, the constraints and the flow
to GDS are in place, and the RTL is frozen. The last whole `signoff run` was
made on run route-6's routed block without its post-route repair round
(SIGNOFF FAIL, 25 checks passed; misses in signoff/pending): setup -0.269 ns
at ss on 17 endpoints, 50 slew and 5 load misses, 108 antenna nets and
clock-pin slew on 4 pins, with hold, DRC, LVS, routing, IR drop and
equivalence passing. The post-route repair round, which is meant to close
the first three, has not yet finished a route.

Run route-5 (commits f086092, 94997f5 and the round's fixes after them,
record runs/route-5.rst) rebuilt the block from the clock tree stage with
setup repaired on the global routes, ahead of detailed routing, in a stage
of its own (flow/groute_repair.tcl), and a buffer beside each clock sink far
from its leaf. On the kit's extraction of its routed block, setup at ss is
-0.269 ns on 17 endpoints (route-4: -1.181 ns on 200), hold holds at every
corner, 50 pins are over the slew limit (route-4: 99) and the detailed router
left no marker. The post-route repair's estimate is +0.026 ns with 10 slew
misses. Its round did not finish: the first attempt stopped in antenna
repair (GRT-0183 with the trunk's spacing rule on), the second at the
detailed router (DRT-0352, congested guides after an incremental global
route that allowed congestion), and the third, with both causes removed, at
the limit of three access rounds (DRT-1231 on pins of unchanged neighbours,
1,108,704 violations in the first pass of its third route).

Run route-6 (record runs/route-6.rst) rebuilt the block from synthesis on a
new machine with route-5's flow and repeated every figure of route-5 through
detailed routing exactly, in about twice the time (detailed routing 139.7
minutes against 66). Seven attempts at its post-route repair round followed.
Routes over the wires that the round keeps meet DRT-1231 on outputs of
unchanged cells, even with the wires off every net whose global route
changed. With every signal wire off after the pre-route antenna repair
(commit 30bfe24) the round routed without DRT-1231, but stood at 20,806
violations after pass 5 (the detailed-route stage: 1,343), 97% of them in
the multiply-add array, and was stopped. The round's incremental global
route had rerouted about 1,300 nets in the array, most of them untouched by
the repair, onto lower layers. The sixth attempt (commit 58decef) gives the
1,214 nets that the round left alone their global routes of before the round
back, and then routes the whole block: it converged faster than the fifth
(21,377 violations after pass 3 against 36,447) but still more slowly than
the detailed-route stage (15,011), at 13 to 33 minutes a pass, and was
stopped in pass 7 (4,036 violations after pass 6, 87% of pass 5's markers in
the array) when the session had to end. Two probes found that neither the
changed guides nor the wires of the changed cells' neighbours explain
DRT-1231 over kept wires, and that keeping the wires of everything but the
neighbours' nets still counts 69,936 violations in the first pass. A
seventh attempt ran the sixth's round again and left it running: 1,594
violations after pass 10, removing 12 to 20% a pass, and was stopped after
5 h 9 min. Run place-3 (record runs/place-3.rst) then judged two causes at
the stage where they show: a placement density target of 0.5 keeps the
array under 55% in every 100 µm bin (64% before) with better placed timing,
and slew and load repair on the global routes removes the 27 slew and 6 load
misses that route-6 carried from there into its routed block. Both are in
the flow now and have not yet been routed. Route-6's
routed block was then signed off without the repair round, as route-4's had
been (runs/route-6.rst, section on sign-off without the repair round), so
the figures below from sign-off are route-6's.

The targets and the measured results are given in the following table. Each
figure names the commit and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample interval | 40 cycles | 40 cycles | signoff bench, bench_interval_cycles, fe32707 |
| Port latency, largest | 56 cycles | 52.52 cycles (51.95 at nominal clocks) | signoff bench, bench_max_latency_cycles, fe32707 |
| Core-side latency | constant | edge 46 for every packet | doc/plan.rst section 7, bench latency check |
| Command error after three steps | 1 command LSB | 0.31 command LSB | model/sweep.py |
| Focus error, formed at θ2 | 1 focus LSB | 0.13 focus LSB | model/sweep.py |
| Bench runs | all pass | 10 of 10 | signoff bench, fe32707 |
| Coverage, lines and branches | 90% | 100% of 476 lines, 100% of 304 branches | signoff coverage, run route-3 |
| Mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20); 4 survivors | signoff mutants, run route-6 |
| Control outputs known after reset | no X | pass, RTL and synthesized netlist | scripts/check_four_state.sh |
| Cells with scan | planned size 107,193 at synthesis (first estimate about 38,000); limit 214,000 | 107,193 after synthesis | run place-2 |
| Die area | at most 5,681,000 µm² | 3,188.26 x 1,781.60 µm = 5,680,204 µm² | run place-2 |
| Standard-cell area | 0.45 mm² (plan estimate) | 0.569 mm² after synthesis, 0.798 mm² routed in route-6 (0.789 in route-4, 0.863 in route-3); 45.9% utilization as sign-off counts it in route-4 | runs place-2, route-4 and route-6 |
| Utilization at the floorplan | 45% | 45.0% (47.0% placed) | scripts/check_floorplan.tcl, run place-2 |
| Die, 1.8:1 | about 3,045 x 1,691 µm | 3,188.26 x 1,781.60 µm | run place-2 |
| Placed setup WNS, clk_core, slow corner | -0.625 ns or better | -0.074 ns | run place-2 |
| Placed setup WNS, clk_link, slow corner | -0.625 ns or better | +4.487 ns | run place-2 |
| Setup after the clock tree, clk_core | 0 ns or better | -0.384 ns slow, hold +0.045 ns fast | run route-1 |
| Setup at global route, clk_core | 0 ns or better | -2.185 ns, 946 endpoints | run route-1 |
| Setup after the clock tree, scaled wire estimate | 0 ns or better | -0.744 ns slow, hold +0.037 ns fast | run route-3 |
| Setup at global route, clk_core | 0 ns or better | -0.744 ns, 169 endpoints | run route-3 |
| Setup, routed and extracted, clk_core, slow | 0 ns or better | +0.005 ns by the flow's extraction | run route-3 |
| Hold, routed and extracted, clk_core, fast | 0 ns or better | -0.023 ns, 3 endpoints | run route-3 |
| Setup at global route after its repair, clk_core, slow | 0 ns or better | -0.023 ns, 1 endpoint (route-4: -1.303 ns, 468) | flow/groute_repair.tcl, run route-5 |
| Setup, routed, kit's extraction, clk_core, slow | 0 ns or better | -0.269 ns, 17 endpoints, before the post-route repair; +0.026 ns by the repair's estimate | flow/repair.tcl, run route-5 |
| Hold, routed, kit's extraction, clk_core | 0 ns or better | +0.260 ss, +0.098 tt, +0.033 ff | flow/repair.tcl, run route-5 |
| Pins over 1.2 ns, routed, kit's extraction | 0 | 50 before the post-route repair, 10 by its estimate | flow/repair.tcl, run route-5 |
| Setup, every mode and corner, by signoff | 0 ns or better | -0.269 ns, func, ss_100C_1v60, 17 endpoints, without the post-route repair (route-4: -1.181 ns, 200 endpoints) | signoff slack, run route-6 |
| Hold, every mode and corner, by signoff | 0 ns or better | pass in func and shift at ss, tt and ff, +0.033 ns at ff | signoff slack, run route-6 |
| Max transition | 1.2 ns | 50 pins over at ss, worst 2.978 ns, without the post-route repair (route-4: 99) | signoff electrical, run route-6 |
| Max capacitance | Liberty limits | 5 pins over at ss, worst u_config.reg_inv_y[1]/Q 203.9 fF against 102.5 (route-4: 20) | signoff electrical, run route-6 |
| Clock port skew, clk_core | 0.5 ns | pass at ss, tt and ff, 0.317 ns at ss | signoff clocks, run route-6 |
| Clock-pin slew at tt | 150 ps | 218 ps on 4 of 3,682 pins (route-4: 231 ps on 15) | signoff clocks, run route-6 |
| Nets over the ECO's 0.9 ns, hold endpoints under 20 ps | for the ECO revision | 152 nets at ss (5 at tt, 1 at ff), no endpoint at any corner, on sign-off's parasitics, without the repair stage | scripts/eco_census.tcl, run route-6 |
| Hold buffers | under 8% of cell area | 0.19% at the final stage | scripts/check_hold_clock.tcl, run route-6 |
| Macro clock pins against their registers | within 0.5 ns | fails on 2 of 32 pin checks: u_focus_1.u_sram/clk1 +0.648 ns and u_xy_11.u_sram/clk1 +0.549 ns at ss (route-4: pass) | scripts/check_hold_clock.tcl, run route-6 |
| Scan chains | 8, none mixing clocks | 7 x 514 to 515 on clk_core, 81 on clk_link; shift passes on the final netlist | scripts/check_scan_shift.sh, run route-6 |
| Global-route overflow | 0 | 4 cells, 0 after repair | run route-6 |
| Detailed-route markers | 0 | 0 | router and signoff routing, run route-6 |
| Static IR drop, fed at the met5 strap ends | 3% per rail | 0.36% (6.5 mV), worst rail | signoff ir, run route-6 |
| Antenna rule | 0 nets | 108 nets, without the post-route round (route-4: 92) | signoff antenna, run route-6 |
| LVS | clean | clean | signoff lvs, run route-6 |
| DRC by the kit's deck | clean | clean (density not checked) | signoff drc, run route-6 |
| Gate-level simulation, synthesized and final netlists | all runs pass | pass | signoff gatesim, run route-6 |
| Equivalence, final netlist against synthesis and RTL | proved | pass (4 of 12,484 compare points by 20,000 random cycles) | signoff equiv and rtl, run route-3 |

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

- The misses of run route-6's whole `signoff run`, each a row in
  signoff/pending: setup by 0.269 ns on 17 endpoints before the post-route
  repair, 50 slew and 5 load misses, 108 antenna nets and clock-pin slew on
  4 pins. The record check also failed, because cell area, power, wire
  length and excepted endpoints have moved from the recorded route-3
  figures in runs/signoff.csv, which are renewed with `--record` on the
  repaired block.
- The macro clock check of scripts/check_hold_clock.tcl fails on route-6's
  final database (row macro_clock_skew in signoff/pending): the read-port
  clock pins of u_focus_1 and u_xy_11 arrive 0.648 and 0.549 ns after their
  registers' mean at ss, against 0.5 ns. Route-4 passed it. Both pins'
  buffers sit at the macros' south edge (y 49 µm) and hang on one inner
  buffer of the tree (`clkbuf_inner_41`, 17 sinks) in the channel between
  the two south-row macros, 200 to 510 µm away. The fix belongs in flow/cts.tcl (feeding these macro
  buffers from a leaf level, or sizing them for the distance), which means a
  rebuild from the clock tree; the repair round leaves the tree as it is.
- The post-route repair round has not finished in runs route-5 and
  route-6 (seven attempts; see Status, runs/route-5.rst and
  runs/route-6.rst). Kept wires bring DRT-1231 on unchanged cells' pins, for
  a cause not yet found (not the changed guides, not the neighbours' wires),
  so the round routes the whole block again, which takes more than three
  hours in the multiply-add array, longer than the detailed-route stage
  itself. The same holds for the ECO revision's round. The trunk is routed
  without its wider spacing after the round.
- The flow after commit a86dd2c carries two changes from run place-3 that
  have not yet reached detailed routing: a placement density target of 0.5
  (the array's densest 100 µm bin falls from 64% to 55%, placed setup from
  -0.522 to -0.200 ns, for 4.7% more wire), and slew and load repair on the
  global routes (27 slew and 6 load misses there in route-6, none after it),
  so that the routed block needs less of the repair round. Both need a
  rebuild from the floorplan stage (about four hours to detailed routing).
  If the array still sets setup and routing time after them, retiming its
  partial products is the next step (an RTL change named in README's freeze
  section).
- Clock arrival differs by about 0.4 ns between launch and capture on the
  worst array and bicubic paths (route-4: 4.305 against 3.889 ns), and the
  far-sink buffers widened the tree stage's spread from 3.837-4.494 to
  3.744-4.670 ns. Neither is a sign-off limit, but both cost setup.
- flow/cts.tcl creates the inner-net and far-sink leaf buffers with two
  copies of the same seven lines.
- Clock-pin slew: run route-5 gives each clock sink more than 200 µm from
  its leaf buffer a buffer beside it (22 buffers) and no longer feeds port
  leaves from a net that feeds an SRAM clock pin. Route-6's sign-off at tt
  leaves 4 of route-4's 15 pins over 150 ps (worst 218 ps at
  u_trig_y.csb0_q); their cause has not yet been traced.
- The ECO revision: its configuration, constraints by revision, census,
  hand-off views and stage (flow/eco.tcl, `make eco`) are in place; the
  stage runs on the base database that passes, which does not exist yet. A
  trial on route-3's final database froze 585 clock nets, 571 clock cells,
  3,682 registers and 8 macros, and took hold from -0.062 ns (9 endpoints at
  ff, 60 ps uncertainty) to +0.015 ns and the nets over 0.9 ns from 240 pins
  to 53 by its estimate. After three antenna rounds (1,942 diodes for the
  base's own 668 antenna nets, which alone break the 1,200-cell goal on that
  base) it left 4 antenna nets and 8 router markers, and then stopped in the
  fill step with DPL-0033 (placement check failed, near the SRAMs of
  `u_focus_1` and `u_xy_01`). The cause: the three cells named are tie cells
  with one site of padding each side, two of them two sites apart, and fill
  placed in their padding failed the padding check (DPL-0011). The round now
  clears the tie cells' padding before fill; that change has not yet run in
  an ECO stage. The trial wrote no ECO database, and `make signoff` has not
  been run.
- Release 1.0 is not made.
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
- The bench's ten runs take 69 s of simulation on RTL in all, over the 40 s
  that the sign-off tool asks for to keep gate-level simulation and mutants
  short (a note of its bench check, which passes). The largest are the three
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
| `make views` | run-time SRAM views in build/views |
| `make synth` | ORFS synthesis, build/dibba_fce/1_synth.v |
| `make floorplan`, `make power`, `make place` | the project's own stages, one database each |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make scan`, `make cts`, `make route`, `make droute`, `make repair`, `make final`, `make gds`, `make picture` | the stages after placement; `route` routes globally and repairs setup, hold and antennas on the global routes (flow/route.tcl, then flow/groute_repair.tcl in a session of its own); `repair` repairs the routed block on extracted wires and routes the changed nets again |
| `scripts/check_scan_shift.sh DB REPORT` | shift simulation through every chain |
| `CHECK_DB=DB openroad -exit scripts/check_hold_clock.tcl` | hold-buffer share and macro clock skew |
| `CENSUS_DB=DB [CENSUS_PARASITICS=FOLDER] openroad -exit scripts/eco_census.tcl` | nets over 0.9 ns and hold endpoints under 20 ps, by mode, corner and region, on per-corner SPEFs |
| `make eco` | the ECO revision from the base's final database, in build/eco: repair for 60 ps of hold uncertainty and 0.9 ns, the round of flow/round.tcl, GDS |
| `make signoff` | both revisions, their views, both sign-off configurations and the own checks (scripts/signoff.sh) |
| `make handoff [REVISION=eco]` | hand-off views of a revision in build/handoff/REVISION: GDS, abstract LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF by corner, SDC by mode |
| `make early` | `signoff run --early` on the placed database |
| `signoff run signoff/dibba_fce.toml -j 12` | the whole sign-off on build/dibba_fce's final database and GDS (`-D layout=FOLDER` for a trial layout) |
| `python3 model/sweep.py` | convergence and focus accuracy over the field |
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
