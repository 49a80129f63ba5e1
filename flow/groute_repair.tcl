# ------------------------------------------------------------------------------
# groute_repair.tcl    Timing repair and antennas on the global routes
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $build_dir/5_0_groute.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/wire_rc.tcl

set_dont_use $dont_use

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

set block [ord::get_db_block]

set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/5_groute_repair_timing.rpt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The incremental routes keep the global route stage's reserves
set layer_adjustments {
    met1  0.45
    met2  0.35
    met3  0.10
    met4  0.10
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

set hold_margin 0.05

# Setup is repaired here, on the global routes, ahead of detailed routing. In
# run route-4 the tree stage's placement estimate read +0.211 ns on the worst
# path of the multiply-add array (u_raymodel.op_1[6] to u_unit_0.sum[32]),
# the global routes -1.189 ns and the kit's extraction after detailed routing
# -1.181 ns: the array's long nets came out twice as long as estimated (0.033
# against 0.065 pF behind a nand2_1). Repair after detailed routing then
# changed 433 cells in the array and its incremental route did not converge.
# A trial of this
# repair on route-4's global routes reached -0.170 ns, and -0.355 ns once
# legalization had made room for the larger cells in the crowded array, so a
# second pass repairs what legalization moved. The global router takes
# -allow_congestion at the start of each incremental session as well: the
# setting is the router's own, and without it an incremental reroute stopped
# at the 4 overflowing routing cells that global routing had left (GRT-0232).
#
# Each repair move reroutes its nets globally (the estimator updates dirty
# routes whenever the parasitics come from global routing). In the session
# that had run the first global route, each such update ran the router's
# maze and overflow passes over the whole grid, and two attempts of run
# route-5 made no move in 10 and 20 minutes (stopped inside
# FastRouteCore::run, also with 3 overflow iterations). The trial, which read
# the written database in a session of its own, made its moves at once, so
# this repair is a stage of its own.
set setup_margin 0.1
estimate_parasitics -global_routing
stage_report groute_before_repair

# Slew and load on the global routes
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_groute_repair_design.rpt
estimate_parasitics -global_routing
puts "report: groute pins over the slew limit [sta::max_slew_violation_count], over the load limit [sta::max_capacitance_violation_count]"
stage_report groute_design
set step_start [clock seconds]
foreach pass {1 2} {
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,buffer -repair_tns 100
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_groute_repair_timing.rpt
    estimate_parasitics -global_routing
    stage_report groute_setup_$pass
}
puts [format "report: groute setup repair took %d s" [expr {[clock seconds] - $step_start}]]

global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_groute_repair_timing.rpt
puts "report: groute overflowing routing cells after repair [marker_count $report_dir/5_groute_repair_timing.rpt]"


# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set diode_master sky130_fd_sc_hd__diode_2

# Route-3 broke the antenna rule on 674 nets, nearly all by the side area of
# long met1 runs. Jumpers to met3 come first and diodes after, with a ratio
# margin so that the detailed routes stay within the rule. The diodes of a
# repair without jumpers stopped this router in route-3 (GRT-0232), so the
# repair keeps any congestion that it leaves for the detailed router.
repair_antennas $diode_master -iterations 5 -ratio_margin 20 -allow_congestion

set diode_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_master} {
        incr diode_count
    }
}
puts "report: groute antenna diodes $diode_count"

check_placement -verbose
check_antennas -report_file $report_dir/5_groute_antennas.rpt
puts "report: groute antenna violations after repair [check_antennas]"

estimate_parasitics -global_routing
stage_report groute

write_db $build_dir/5_1_groute.odb
