# ------------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and parasitics
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
source flow/round.tcl
set_thread_count $threads

# The ECO revision runs this script on its own round's result
set final_input $build_dir/5_4_fix.odb
set final_stage final
if {[info exists ::env(FINAL_INPUT)]} {
    set final_input $::env(FINAL_INPUT)
}
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}

source flow/libraries.tcl
read_db $final_input

# Fill comes from the repair round
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Parasitics and report
# ------------------------------------------------------------------------------

# One SPEF for each corner; 6_final.spef is the slow one
corner_parasitics $build_dir/6_final.odb $build_dir/6_final
file copy -force $build_dir/6_final_slow.spef $build_dir/6_final.spef
read_corner_parasitics $build_dir/6_final

# Read on the extracted wires, which set the mean clock arrival at the ports
set ::clock_tree_built 1
read_sdc $func_sdc

corner_report $final_stage
stage_report $final_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
