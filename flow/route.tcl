# ------------------------------------------------------------------------------
# route.tcl    Global routing and electrical repair on the global routes
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/wire_rc.tcl

set_dont_use $dont_use

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Lower layers lose more of their tracks to cell pins and the rails, so the
# global router's reserve falls with height. met4 also carries the straps.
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
# Clock trunk spacing
# ------------------------------------------------------------------------------

# The tree is built without non-default rules, which stopped later repair
# (GRT-0183, ODB-0445). Its long nets get twice the spacing on the clock
# layers here, once every repair ahead of global routing is done, which keeps
# coupling off the shared part of every clock path.
set trunk_length 300.0
create_ndr -name clock_trunk \
    -width   {met3 0.3 met4 0.3} \
    -spacing {met3 0.6 met4 0.6}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > $trunk_length} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "report: groute clock nets with the trunk spacing rule $trunk_nets"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Overflow that remains is counted from the router's report and left to the
# detailed router. In the first attempts of run route-3 every remaining
# overflow lay in the routing cells along the SRAMs' pin edges, whose met4
# pins straddle a cell boundary (76 and 163 overflows; route-2, from the same
# floorplan, had none).
file delete $report_dir/5_groute_congestion.rpt $report_dir/5_groute_repair_design.rpt \
    $report_dir/5_groute_repair_timing.rpt

global_route \
    -congestion_iterations   100 \
    -congestion_report_file  $report_dir/5_groute_congestion.rpt \
    -allow_congestion \
    -verbose

puts "report: groute overflowing routing cells [marker_count $report_dir/5_groute_congestion.rpt]"

# ------------------------------------------------------------------------------
# Repair on global routing parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_groute_repair_design.rpt

estimate_parasitics -global_routing
stage_report groute_design

write_db $build_dir/5_0_groute.odb
