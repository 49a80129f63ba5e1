# ------------------------------------------------------------------------------
# repair.tcl    Post-route repair on sign-off's parasitics
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
source flow/round.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $build_dir/5_route.odb
source flow/wire_rc.tcl

set_dont_use $dont_use

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------

# The kit's rules at each corner, as sign-off extracts them
corner_parasitics $build_dir/5_route.odb $build_dir/5_route
read_corner_parasitics $build_dir/5_route

# Port delays count from the register nearest the mean clock arrival, which
# the constraints measure as they are read. They are read on the extracted
# wires, as sign-off reads them, or hold at the ports moves by tens of ps.
set ::clock_tree_built 1
read_sdc $func_sdc

corner_report route_extracted

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set step_start [clock seconds]
round_begin repair

# Slew keeps 30% in reserve, 0.84 ns of the base's 1.2 ns, below the ECO
# revision's 0.9 ns (specification, section 14.5)
set repair_slew_margin 30

# Slew and load are repaired when the extracted block breaks a limit; with
# its margin, the repair would otherwise buffer nets that keep the limit and
# send the block through a whole route for them
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "report: repair pins over the slew limit $slew_misses, over the load limit $load_misses"
if {$slew_misses > 0 || $load_misses > 0} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin
}

# Sizing comes ahead of buffering, so that most repairs keep their place and
# wires. The margins cover the rerouted nets, which the repair prices by
# global routing until they are extracted again; hold uncertainty itself is
# in the constraints.
set setup_margin 0.05
set hold_margin  0.03

repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,buffer -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

corner_report repair_estimate
puts [format "report: repair of slew and timing took %d s" [expr {[clock seconds] - $step_start}]]

# A round that changed no cell on routed wires that keep the antenna rule
# leaves the routes as they are: the round's route takes every signal wire
# off (round_reroute_all) and would route the whole block for nothing. The
# trunk nets whose spacing rule round_begin took off are not counted as
# changed here, and get their rule back.
set ndr_nets       $round_ndr_nets
set round_ndr_nets {}
set round_rerouted [dict size [round_changed_nets]]
set round_ndr_nets $ndr_nets
set antenna_violations [check_antennas]
puts "report: repair nets changed $round_rerouted, nets over the antenna rule $antenna_violations"
if {$round_rerouted == 0 && $antenna_violations == 0} {
    global_route -end_incremental -allow_congestion
    dict for {name rule} $round_ndr_rules {
        [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
    }
    puts "report: repair the routes stay as the detailed-route stage left them"
    round_fill
    round_report
    write_db $build_dir/5_3_repair.odb
    exit
}

# ------------------------------------------------------------------------------
# Legalization, routing and fill
# ------------------------------------------------------------------------------

set step_start [clock seconds]
round_place
round_reroute $report_dir/5_3_repair_congestion.rpt
puts [format "report: repair placement and global route took %d s" [expr {[clock seconds] - $step_start}]]

round_antennas_before_route
round_restore_guides
round_release_wires
write_db $build_dir/5_2_repair.odb

set step_start [clock seconds]
round_route_loop $build_dir/5_2_repair.odb $build_dir/5_3_repair.odb $report_dir/5_3_repair $build_dir/5_3_repair_maze.log
puts [format "report: repair detailed route, antennas and fill took %d s" [expr {[clock seconds] - $step_start}]]

# The last route session filled the block and counted the round's cells; the
# final stage extracts the repaired block at every corner and reports it
