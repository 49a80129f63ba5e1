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

repair_design -slew_margin $repair_slew_margin -cap_margin $cap_margin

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
