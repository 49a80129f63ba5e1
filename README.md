# Dibba-FCE

Dibba-FCE is the field-distortion and dynamic-focus correction engine of one
galvo scan head. It takes a target point (x, y, z) every 40 cycles of its
80 MHz core clock, inverts the two-mirror ray model by three Newton steps with
calibrated tangent and secant tables and bicubic residual grids, and returns
the X and Y mirror commands and the focus command on a 50 MHz link. The block
is hardened flat in sky130hd with eight SRAM macros. The specification is
doc/plan.rst and the port-level description is doc/interface.rst.

![Routed block, run route-10](runs/route-10.png)

The picture is the routed block of run route-10 (RTL of commit 826a930, flow
of commit 89044ca), drawn by scripts/layout_image.py: the
trig, XY and focus SRAM rows in the north and south, the logic band between
them, the sample port registers at the west edge, the command port registers
at the east edge north of the keep-out, and the keep-out at the southeast
corner. Earlier pictures are in runs/.

## Status

The base revision is run route-10 (record runs/route-10.rst). It was built
from synthesis with every SRAM input other than `addr` and `wmask0` held to
the specification's 0.5 ns (section 14.3) in the run-time Liberty copies
that the flow and sign-off read (scripts/make_views.sh, commit 23325ab),
and its repair round's last setup miss (-0.008 ns on one array path) was
fixed in place on the routed database by the fix stage (commit 89044ca:
one cell sized, six nets routed again). The whole `signoff run
signoff/dibba_fce.toml --record` on it gave SIGNOFF PASS with 29 checks passed, in both modes at every corner (the record check wrote runs/signoff.csv and so compared nothing). Setup is
+0.033 ns at ss, hold +0.045 ns at ff, the worst transition 1.167 ns by
sign-off (1.180 ns by the census) against 1.2, and no SRAM input other than `addr` and `wmask0` is over 0.5 ns at any
corner (worst 0.401 ns at ss on `din0`). The own checks pass.

The ECO revision is still release 1.0's run eco-4, built on route-9's base
with the configuration that held those SRAM inputs to 0.9 ns; it is not
shown to meet 0.5 ns on them, and the ECO revision has not yet been built
again on route-10 and signed off (see Open items).

Release 1.0's two layouts were signed off under configurations that did
not hold the SRAM inputs other than `addr` and `wmask0` to 0.5 ns. The SRAM
view sets that limit only as a library default, which the timer applies to
output pins alone, so the flow's repair and sign-off held `csb0`, `web0`,
`din0`, `clk0`, `csb1` and `clk1` to the constraints' design-wide 1.2 ns in
the base and 0.9 ns in the ECO revision. Layouts of that configuration had
such pins well above 0.5 ns: `u_focus_1.u_sram/csb1` at 1.221 ns in run
route-7, and `u_trig_x.u_sram/din0[15]` at 3.044 ns at ss in run eco-1.
Route-9, rebuilt for the purpose, had 106 such pins over 0.5 ns at ss before
its repair round (101 `din0`, 3 `csb0`, 2 `web0`; worst 1.091 ns on
`u_xy_01.u_sram/din0[26]`, by the flow's extraction), 24 at tt and none at
ff. Its final layout and eco-4 have not been measured. Neither layout of
release 1.0 is therefore shown to meet the specification's transition
limits.

Release 1.0's base revision: the whole `signoff run
signoff/dibba_fce.toml` on run route-9's layout (commit dceb98a) gave
SIGNOFF PASS with 30 checks passed, in both modes at every corner (record
runs/route-9.rst). Setup is +0.069 ns at ss, hold +0.021 ns at ff, the worst
transition 1.118 ns against 1.2, and no net breaks the antenna rule; the
record check compares with runs/signoff.csv, written by that run's first
sign-off with `--record`. `make signoff` on a clean checkout (run clean-1,
runs/clean-1.rst) rebuilt the base from synthesis to GDS in 220 minutes,
bit for bit the layout of route-9 (same final DEF and netlist), and the
whole base sign-off on that build gave SIGNOFF PASS again.

Release 1.0's ECO revision: the whole `signoff run signoff/dibba_fce_eco.toml` on run
eco-4's layout gave SIGNOFF PASS with 30 checks passed, in both modes at
every corner, at the final limits of 60 ps of hold uncertainty and 0.9 ns
of transition (record runs/eco-4.rst). Eco-4 is the ECO stage of commit
1aaf24c on route-9's base (run eco-3) followed by the fix stage of commit
c2ecb69, which sized 9 cells and routed 30 nets again on the routed
database. Setup is +0.032 ns at ss, hold +0.062 ns at ff with 60 ps, no pin
is over 0.9 ns, and sign-off counts 721 cells added and 313 moved against
goals of 1,200 and 400, with the ports, pins, outline, clock tree and logic
of the base unchanged. The own checks pass on it. signoff/pending holds no
row.

![Routed ECO revision, run eco-4](runs/eco-4.png)

The picture is the ECO revision's routed block of run eco-4, drawn by
scripts/layout_image.py as route-9's is: the same floorplan, macros and
clock tree, with the ECO's buffers and resized cells in the logic band.

Release 1.0 is commit 279c0c9: its design, constraints, flow and sign-off
configurations built both revisions from a clean checkout, and its ECO
stage, which routes the whole block again, runs at that commit. `make signoff` on a
clean clone (run clean-1, then run clean-2, runs/clean-2.rst) rebuilt the
base bit for bit and the ECO revision with the same final DEF and netlist
as eco-4, and scripts/signoff.sh gave SIGNOFF PASS for both configurations
(29 and 30 checks passed, the lock check not applicable in the clone) and
passed every own check. `signoff run --release` gave SIGNOFF PASS on both
configurations in the working checkout, where the lock check passes: 30
checks for the base and 31 for the ECO revision (runs/release-1.rst). In
the table below, the base revision's figures are route-10's and the ECO
revision's are eco-4's, each naming its run.

The ECO revision took four runs. Runs eco-1 and eco-2 (runs/eco-1.rst,
runs/eco-2.rst) missed the 0.9 ns transition limit, first through buffers
sized with no wire, then through nets whose slew the placement estimate
read 1.2 to 1.9 times too low. Run eco-3 (runs/eco-3.rst, stage of commit
1aaf24c) repaired the nets picked on the base's extraction at doubled wire
capacitance and missed by one met2 short in the configuration registers,
setup -0.003 ns on one path of the multiply-add array and 4 pins between
0.90 and 0.95 ns; the fix stage of eco-4 cleared those on eco-3's routed
database.

Runs route-1 to route-6 (records in runs/) built the flow to GDS and found
the causes of the earlier misses: the SRAM rails that broke DRC and LVS,
the parasitics gap between the flow and sign-off, setup repair on the global
routes, and a post-route repair round whose whole-block route met DRT-1231
over kept wires and did not finish in seven attempts (runs/route-6.rst).
Run place-3 then set a placement density of 0.5 and slew and load repair on
the global routes.

Run route-7 (record runs/route-7.rst) rebuilt the block from synthesis with
those changes and two clock-tree fixes: SRAM clock pins now hang on a leaf
that the tree builder made (route-6's two late read-port pins hung on a far
leaf's net), and far-sink buffers are fed from the net above their leaf
(a 1 mm wire on a clk_link leaf had given its registers 285 ps of clock
slew). The detailed-route stage now gives the nets that still break the
antenna rule diodes and routes them again in the same session: 117 nets to
18 to 5, with no router marker. The first detailed route took about 48
minutes on a quiet machine. Against route-6's sign-off, setup went from
-0.269 to -0.200 ns, slew misses from 50 to 1, load misses from 5 to 2,
antenna nets from 108 to 5, and the clock-pin slew and macro clock checks now
pass.

Route-7's worst setup paths were no longer in the multiply-add array but in
the bicubic lanes, all starting at `u_bicubic.row_first[0]`. The lanes'
own copies of that bit, added for this path before the freeze, had been
merged into it by synthesis. The RTL change of commit 826a930 keeps them
apart (see RTL freeze). Run route-8 (record runs/route-8.rst) built that
RTL: setup on its global routes is -0.020 ns on 1 endpoint against route-7's
-0.323 ns on 25, and +0.058 ns at sign-off against -0.200 ns.

Route-8's repair round stopped at its placement check on a diode that
`repair_antennas` had placed between two tie cells, inside their padding:
the command legalizes its diodes around locked cells without the padding.
The diode rounds of the detailed-route stage and of the repair round now
place their new diodes again with it (commit dceb98a). Run route-9 routed
route-8's block again from the detailed-route stage with that change (112
antenna nets to 9 to 4), and its repair round, which routed the whole block
for 2 hold nets and those 4, ended with no antenna net and no marker.

The targets and the measured results are given in the following table. Each
figure names the commit and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample interval | 40 cycles | 40 cycles; the sustained workload run passes on the base's final netlist too | signoff bench, bench_interval_cycles, fe32707; signoff gatesim (final/test=workload), run route-9 |
| Port latency, largest | 56 cycles | 52.52 cycles (51.95 at nominal clocks) | signoff bench, bench_max_latency_cycles, fe32707 |
| Latency, constant (requirement 3) | constant | miss at the port: 50.8 to 54.0 core cycles with cmd_ready held at 1, at most 56 after a late synchronizer resolution, moving with the phase of clk_link; constant only at the FIFO write, edge 46 for every packet; the bench sees one value (51.95 cycles) only at exactly 80 and 50 MHz; the chip's choices are given in the integration notes, section 4.4 | interface, section 3.2; bench latency check, fe32707 |
| Command error after three steps | 1 command LSB | 0.31 command LSB | model/sweep.py |
| Focus error, formed at θ2 | 1 focus LSB | 0.13 focus LSB | model/sweep.py |
| Bench runs | all pass | 10 of 10 | signoff bench, fe32707; again in run route-9 |
| Coverage, lines and branches | 90% | 100% of 476 lines, 100% of 304 branches | signoff coverage, run route-9 |
| Mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20); the same 4 survivors as at the freeze | signoff mutants, runs route-8 and route-9 (RTL 826a930) |
| Control outputs known after reset | no X | pass, RTL and synthesized netlist | scripts/check_four_state.sh |
| Cells with scan | planned size 107,193 at synthesis (first estimate about 38,000); limit 214,000 | 107,193 after synthesis | run place-2 |
| Die area | at most 5,681,000 µm² | 3,188.26 x 1,781.60 µm = 5,680,204 µm² | run place-2 |
| Standard-cell area | 0.45 mm² (plan estimate) | 0.568 mm² after synthesis, 0.823 mm² routed in route-10 by signoff, 0.811 mm² in route-9 and route-8 (0.828 in route-7, 0.863 in route-3); 45.9% utilization as sign-off counts it in route-4 | runs place-2, route-4, route-7, route-8, route-9 and route-10 |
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
| Whole sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; the record check wrote runs/signoff.csv (`--record`) and compared nothing (route-9 in release 1.0: 30 passed) | signoff run signoff/dibba_fce.toml --record, run route-10 (commit 89044ca) |
| Setup, every mode and corner, by signoff | 0 ns or better | pass, +0.033 ns at ss in func (u_raymodel.op_1[10] to u_raymodel.u_unit_0.sum[26]); -0.008 ns before the fix stage (route-9: +0.069) | signoff slack, run route-10 |
| Hold, every mode and corner, by signoff | 0 ns or better | pass, +0.045 ns at ff in func and shift (route-9: +0.021) | signoff slack, run route-10 |
| Max transition | 1.2 ns | pass, worst 1.167 ns at ss, u_focus_0.u_sram/addr0[6], by signoff; 1.180 ns at place53266/A by the census on the same parasitics (route-9: 1.118) | signoff electrical, scripts/eco_census.tcl, run route-10 |
| Max transition, SRAM inputs other than addr and wmask0 | 0.5 ns in both revisions | base: pass, 0 pins over at every corner; worst 0.401 ns at ss (din0), 0.253 at tt, 0.177 at ff, on sign-off's parasitics. ECO revision: not built with the limit (eco-4 held them to 0.9 ns). Release 1.0: route-9 before its repair round had 106 pins over at ss (worst 1.091 ns, din0), 24 at tt, by the flow's extraction; its final layout and eco-4 not measured | signoff electrical with the Liberty copies of commit 23325ab, run route-10; worst figures by a query of every SRAM input pin run by hand (runs/route-10.rst) |
| Max capacitance | Liberty limits | pass, worst u_xy_10.u_sram/dout0[21] 25.52 fF against 27.56 | signoff electrical, run route-10 |
| Clock port skew, clk_core | 0.5 ns | pass at ss, tt and ff, 0.276 ns at ss (route-9: 0.213) | signoff clocks, run route-10 |
| Clock-pin slew at tt | 150 ps | 92.8 ps, worst of 3,687 pins | signoff clocks, run route-10 |
| Nets over the ECO's 0.9 ns, hold endpoints under 20 ps | for the ECO revision | 121 nets (451 pins) at ss, none at tt or ff; no hold endpoint under 20 ps; on sign-off's parasitics (route-9: 132 nets) | scripts/eco_census.tcl, run route-10 |
| Hold buffers | under 8% of cell area | 0.20% (164 buffers) at the final stage | scripts/check_hold_clock.tcl, run route-10 |
| Macro clock pins against their registers | within 0.5 ns | pass, all 32 pin checks within -0.138 to +0.232 ns | scripts/check_hold_clock.tcl, run route-10 |
| Scan chains | 8, none mixing clocks | 6 x 515 and 1 x 516 on clk_core, 81 on clk_link; shift passes on the final netlist | scripts/check_scan_shift.sh, run route-10 |
| Global-route overflow | 0 | 6 cells, 0 after repair | run route-8 |
| Detailed-route markers | 0 | 0 | router and signoff routing, run route-10 |
| Static IR drop, fed at the met5 strap ends | 3% per rail | 0.36% (6.5 mV), worst rail | signoff ir, run route-10 |
| Antenna rule | 0 nets | 0 nets after the repair round's three diode rounds | signoff antenna, run route-10 |
| LVS | clean | clean | signoff lvs, run route-10 |
| DRC by the kit's deck | clean | clean (density not checked) | signoff drc, run route-10 |
| Gate-level simulation, synthesized and final netlists | all runs pass | pass | signoff gatesim, run route-10 |
| Equivalence, final netlist against synthesis and RTL | proved | pass (4 of 4,055 register next states against the RTL by 64 random runs of 20,000 cycles) | signoff equiv and rtl, run route-10 |
| Whole sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (eco-3: FAIL, 26 passed; eco-1: 28 passed) | signoff run signoff/dibba_fce_eco.toml, run eco-4 (commit c2ecb69 on eco-3's route of 1aaf24c) |
| ECO cells added | at most 1,200 | 721 by sign-off (the stages count 911 with their 190 diodes) | signoff goals, run eco-4 |
| ECO cells moved | at most 400 | 313 (308 by the ECO stage, 5 by the fix stage) | signoff goals, run eco-4 |
| ECO frozen design | ports, pins, pin order, outline, clock tree and logic unchanged | pass, 0 changes | signoff frozen, run eco-4 |
| ECO setup, every mode and corner | 0 ns or better | pass, +0.032 ns at ss in func, u_raymodel.op_1[10] to u_unit_0.carry[33] (eco-3: -0.003 ns; eco-1: -0.460 ns) | signoff slack, run eco-4 |
| ECO hold with 60 ps, every mode and corner | 0 ns or better | pass, +0.062 ns at ff in both modes | signoff slack, run eco-4 |
| ECO max transition | 0.9 ns | pass, 0 pins over at every corner (eco-3: 4 pins, 0.947 ns; eco-1: 114 pins, 3.04 ns) | signoff electrical, run eco-4 |
| ECO routing, LVS and DRC | clean | clean: 0 shorts, 0 opens, 0 router markers, LVS and the kit's DRC deck pass (eco-3: 1 met2 short) | signoff routing, lvs, drc, run eco-4 |
| ECO antenna rule | 0 nets | 0 nets | signoff antenna, run eco-4 |
| ECO sample interval and port latency | 40 cycles, at most 56 | 40 cycles, 52.52 in the RTL bench; the sustained workload run passes on the ECO revision's final netlist, and the bench fails a run with a gap other than 40 cycles at full rate or a latency over 56 | signoff bench and gatesim (final/test=workload), run eco-4 |
| ECO clock-pin slew at tt, port skew | 150 ps, 0.5 ns | 98.8 ps, 0.187 ns at ss | signoff clocks, run eco-4 |
| ECO power and IR drop | 3% per rail | 97.93 mW, 0.364% VDD, 0.349% VSS | signoff power and ir, run eco-4 |
| ECO census | listed: nets over 0.9 ns, hold endpoints under 20 ps | 0 nets, 0 endpoints, both modes at every corner | scripts/eco_census.tcl, run eco-4 |
| ECO own checks | pass | scan shift (8 chains), hold buffers (0.19%), macro clock pins and four-state pass | scripts/check_scan_shift.sh, check_hold_clock.tcl, check_four_state.sh, run eco-4 |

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

- The ECO revision has not been built on route-10's base, so it is not
  yet shown to meet the 0.5 ns limit of the SRAM inputs other than `addr`
  and `wmask0`, and it has no sign-off with it. eco-4 of release 1.0 stays
  the delivered ECO revision and was held to 0.9 ns on those pins. `make
  eco` on route-10 was started beside the base's sign-off and was still in
  its held route (violations falling from 24,473 after the first pass to
  119 after the twentieth of at most thirty) when the session that ran it
  had to land; its fix stage, final stage, GDS and the whole ECO sign-off
  are next (runs/route-10.rst). The incremental global route again took
  the wires off one net that the stage had not released
  (`u_raymodel.lever_e[11]`, counted and routed again), as it did for
  three port nets in eco-5; the cause is not found.
- Route-9's final layout and eco-4 were not measured against the 0.5 ns
  limit: route-9 was rebuilt only up to its repair round (106 pins over at
  ss there), and eco-4 needs release 1.0's ECO stage at commit 279c0c9 on
  that base, about three and a half hours more.
- The base's sign-off of route-10 was run once, with `--record`, so its
  record check compared nothing; a whole sign-off without `--record`
  against the new runs/signoff.csv has not run. The integration notes'
  clock tables by region (section 4) and the hand-off figures of the
  specification's sections 12 to 14 other than 14.3 are still route-9's.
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
- Release 1.1 is not finished. The ECO stage now routes only the nets that
  its repair changed and the kept signal nets over its cells (commits
  f19ba96 to ad899d8, record runs/eco-5.rst); every other net keeps the
  base's wires and global routes, and the clock nets are held as fixed
  shapes in each route. Run eco-5 found two faults of the new stage on its
  way (the incremental global route took the wires off 1,302 unchanged nets,
  110 of them clock nets, and a one-pin clock net has no wire to hold) and
  had not finished its route, fix stage, final stage and sign-off when the
  session that ran it ended. The ECO revision of release 1.0 (run eco-4)
  stays the delivered one. Sign-off's `nets_rerouted` of eco-4, the before
  value of the new goal, has not been measured: eco-4's layout was not on
  the machine that ran eco-5, and rebuilding it takes about three and a half
  hours.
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
  scripts/eco_census.tcl does (about 8 lines).
- `make signoff` has not run in one piece from an empty build folder. The
  base's stages took 259 minutes on the machine of run eco-5 (220 on that
  of clean-1), and the ECO's stages with a whole-block route about three
  hours more. With the incremental route and `make -j2 signoff`, which runs
  the base's views and sign-off beside the ECO stages (seen in eco-5: the
  base's sign-off gave SIGNOFF PASS with 30 checks passed while the ECO
  stage ran), the estimate is about five and a half hours. The one-piece
  run on a clean clone is the next step once the ECO stage has finished.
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
| `make views` | run-time SRAM views in build/views: the LEF with gate areas, the flow's Liberty and sign-off's Liberty, both with 0.5 ns on the inputs that have no limit of their own |
| `make synth` | ORFS synthesis, build/dibba_fce/1_synth.v |
| `make floorplan`, `make power`, `make place` | the project's own stages, one database each |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make scan`, `make cts`, `make route`, `make droute`, `make repair`, `make fix`, `make final`, `make gds`, `make picture` | the stages after placement; `route` routes globally and repairs setup, hold and antennas on the global routes (flow/route.tcl, then flow/groute_repair.tcl in a session of its own); `repair` repairs the routed block on extracted wires and routes the whole block again; `fix` sizes cells for the last misses on the routed database and routes only their nets over the kept wires (flow/eco_fix.tcl with the base's constraints) |
| `scripts/check_scan_shift.sh DB REPORT` | shift simulation through every chain |
| `CHECK_DB=DB openroad -exit scripts/check_hold_clock.tcl` | hold-buffer share and macro clock skew |
| `CENSUS_DB=DB [CENSUS_PARASITICS=FOLDER] openroad -exit scripts/eco_census.tcl` | nets over 0.9 ns and hold endpoints under 20 ps, by mode, corner and region, on per-corner SPEFs |
| `make eco` | the ECO revision from the base's final database, in build/eco: repair for 60 ps of hold uncertainty and 0.9 ns, then the route of only the nets that the repair changed and of the kept nets over its cells, over the kept wires of the rest (flow/eco.tcl, flow/eco_common.tcl, one route session each in flow/eco_route.tcl with nets held by flow/eco_hold.tcl), then the in-place fix of the routed database's last misses (flow/eco_fix.tcl: drivers sized for slew and setup, markers' nets routed again), final stage and GDS |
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
