=====================================================================
Run clean-3: make -j2 signoff from an empty build folder
=====================================================================

Clean-3 is ``make -j2 signoff`` in the working checkout with an empty
build folder, on one machine at 8 threads, started after run eco-9's build
folder was lost. Its first start, at commit d54d522's flow (1ddd65d), stopped
in synthesis; the second, at commit 0713522 and later (the flow's inputs
unchanged from 1ddd65d but for the Makefile's synthesis recipe), rebuilt
the base, signed it off beside the ECO stage, and reached the ECO stage's
first route session by the record's commit.

The stop in synthesis
=====================

The first start exited with 2 after two minutes::

    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 18632 column 1 (char 793335)
    make[2]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1
    make[1]: *** [/opt/orfs/flow/Makefile:279: /work/main/build/orfs/results/sky130hd/dibba_fce/base/1_2_yosys.v] Error 2
    make: *** [Makefile:113: build/dibba_fce/1_synth.v] Error 2

Its log shows two runs of the flow's synthesis script side by side
(``synth.sh .../synth.tcl`` twice, and every Yosys pass printed twice).
The flow's Makefile makes ``1_2_yosys.v`` and ``1_2_yosys.sdc`` two
targets of one recipe, so with a job server it runs that recipe once for
each, and both write ``mem.json``, which ``mem_dump.py`` then read half
written. Under ``make -j2 signoff`` the synthesis sub-make had the job
server. Commit 0713522 runs it with ``-j1``; the second start ran one
synthesis, and its netlist led to route-10's layout again (below).
Earlier starts of ``make -j2 signoff`` from an empty folder (the reported
one at 015234e) had passed synthesis, so the race does not always strike.

The base
========

The stages took: synthesis 2 minutes, placement 21, scan 2.5, clock tree
14, global route 4.4 and its repair 16, the detailed-route stage 104
(112, 14 and 1 nets over the antenna rule after the first route and its
two diode rounds, as in route-10), the repair round about 85, the fix
stage and the final stage 8, about 4 hours 20 minutes from the start. The
final DEF and netlist have route-10's checksums::

    5ceb3d6dc93792cb9a4038207d8692f5  6_final.def
    21983f4759e32d6907d7fcc3b452cce3  6_final.v

The base's sign-off ran beside the ECO stage, at 6 cores, from 19:18 to
19:56::

    SIGNOFF PASS dibba_fce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

Every own check of scripts/signoff.sh passed on the base
(``signoff.sh: every check passed``), the census among them, which now
gives the SRAM inputs other than ``addr`` and ``wmask0`` in each mode and
corner (296 pins, clocks included), for example::

    census: func ss_100C_1v60: SRAM inputs other than addr and wmask0 over 0.5 ns 0 of 296, worst 0.401 ns at u_focus_1.u_sram/din0[1]
    census: func tt_025C_1v80: SRAM inputs other than addr and wmask0 over 0.5 ns 0 of 296, worst 0.253 ns at u_xy_01.u_sram/din0[11]
    census: func ff_n40C_1v95: SRAM inputs other than addr and wmask0 over 0.5 ns 0 of 296, worst 0.177 ns at u_xy_11.u_sram/din0[26]

These are route-10's figures by the query run by hand.

The ECO stage
=============

The ECO stage started on the new base 2 minutes after the final stage.
Its report lines repeat those that run eco-9's record gives, line for line so far: 602 nets over
0.75 ns, 20 cells of the second hold repair, the estimate's +0.001 ns
setup at ss and +0.083 ns hold at ff, 1,139 cells changed with 2,431 nets
on them, 2,203 kept nets over them with 64 clock nets, and 1,440 kept nets
in the window with 6,074 nets without wires.

The first route session's violations after passes 0 to 16 were 25,735,
15,152, 13,896, 4,412, 1,929, 1,040, 723, 655, 573, 486, 280, 212, 146,
114, 111, 107 and 102, eco-9's to the pass, by 20:20, when this record
was written.

Density of the ECO's placement
==============================

scripts/eco_density.tcl (added with this record) read the ECO stage's
global-route database (``6_eco_groute.odb``, placed, before detailed
routing) against the base's final database, in squares of 50 µm over the
window x = 750 to 1,100 µm, y = 900 to 1,000 µm, where eco-9's markers
lay. Cell area is the share of the row area under cells, fill and decap
left out::

    density:   x   800 y   950  cells  79.5%  pins  18.1 per 100 um2  reference cells  72.6%  pins  17.3  added  10  resized   7
    density:   x   850 y   900  cells  65.5%  pins  16.4 per 100 um2  reference cells  62.5%  pins  16.0  added   4  resized   3
    density:   x   850 y   950  cells  81.3%  pins  16.8 per 100 um2  reference cells  73.2%  pins  15.8  added  13  resized  10
    density:   x   900 y   950  cells  79.2%  pins  17.8 per 100 um2  reference cells  72.3%  pins  17.1  added  10  resized  12
    density:   x   950 y   950  cells  73.4%  pins  19.9 per 100 um2  reference cells  66.0%  pins  19.0  added  12  resized  11
    density:   x  1000 y   950  cells  73.5%  pins  18.2 per 100 um2  reference cells  68.5%  pins  17.5  added   9  resized   6

The ECO raises the row of squares at y = 950 to 1,000 µm, x = 800 to
950 µm, from 72 to 73% to 79 to 81%, the densest in the band between
x = 500 and 1,300 µm, y = 800 and 1,100 µm. The square where 80 of the 107
markers of eco-9's first route session lay after pass 15 (x = 850 to
900 µm, y = 900 to 950 µm) rises only from 62.5% to 65.5%, with 4 cells
added and 3 resized, and its pins from 16.0 to 16.4 per 100 µm². So cell
density does not explain eco-9's worst spot, where its record finds a held
clock wire between the clock and D pins of a flop whose nets were released;
the sign-off markers of eco-9 (x = 790 to 1,060 µm, y = 910 to 990 µm)
cover both rows.

Not done
========

- The rest of the ECO stage, its fix stage, the final stage, the GDS, the
  views and the ECO sign-off: they run after this record, and the ECO
  stage alone took 97 minutes in eco-9, the fix stage about 70 and the
  sign-off about an hour, more than is left of the session that runs
  them. Where the build folder survives, ``make -j2 signoff`` goes on from
  the first stage whose inputs are missing or changed.
- ``make -j2 signoff`` on a clean clone; the working checkout's tree
  equals the commit's, but for the records written while it ran.
