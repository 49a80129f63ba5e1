# ------------------------------------------------------------------------------
# droute.tcl    Detailed routing and the antenna check
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
source flow/round.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/wire_rc.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router takes its layers from set_routing_layers above; the guides come
# from the global-route stage
set route_arguments [list \
    -output_drc            $report_dir/5_route_drc.rpt \
    -output_maze           $build_dir/5_route_maze.log \
    -drc_report_iter_step  5 \
    -verbose               1]

detailed_route {*}$route_arguments

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The global-route stage repairs antennas on the global routes with a ratio
# margin; the nets that still break the rule on their detailed routes get
# diodes here and are routed again in this session, as the flow's own
# detailed-route script does it. In run route-3 one such round for 674 nets
# (3,305 diodes, before the global-route repair existed) left guides that the
# router refused (DRT-0352); in run route-6, 108 nets remained after the
# global-route repair. Every placed cell is locked while the diodes go in, so
# that no routed cell moves. The database as first routed is kept beside the
# stage's result.

# The diode master and the ratio margin are the repair round's
# (flow/round.tcl); this stage routes at most two diode rounds.
set antenna_rounds_limit 2

# The tie cells keep their padding, as in every placing stage; the diodes of
# these rounds are placed around the locked cells with it
# (repair_antennas_locked in flow/round.tcl)
set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

set antenna_violations [check_antennas -report_file $report_dir/5_route_antennas_first.rpt]
puts "report: route antenna violations after the first route $antenna_violations"
write_db $build_dir/5_route_first.odb

for {set round 1} {$antenna_violations > 0 && $round <= $antenna_rounds_limit} {incr round} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas_locked $locked -ratio_margin $antenna_ratio_margin -diode_only
    set step_start [clock seconds]
    detailed_route {*}$route_arguments
    set antenna_violations [check_antennas]
    puts [format "report: route antenna violations after diode round %d %d (route %d s)" \
        $round $antenna_violations [expr {[clock seconds] - $step_start}]]
}

check_antennas -report_file $report_dir/5_route_antennas.rpt
puts "report: route antenna violations [check_antennas]"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Each marker in the router's report opens with its rule
set drc_count [marker_count $report_dir/5_route_drc.rpt]
puts "report: route DRC markers $drc_count"

estimate_parasitics -global_routing
stage_report route

write_db $build_dir/5_route.odb
