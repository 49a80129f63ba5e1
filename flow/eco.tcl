# ------------------------------------------------------------------------------
# eco.tcl    ECO revision repair on the base's final database
# ------------------------------------------------------------------------------

source flow/eco_common.tcl

# A trial may start from another base
set base_db build/$design_name/6_final.odb
if {[info exists ::env(ECO_BASE_DB)]} {
    set base_db $::env(ECO_BASE_DB)
}

eco_open $base_db $eco_dir/base
corner_report eco_base

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

# The resizer leaves a cell with the database's dont_touch flag at its size
# and place, and buffers no net with the flag. Clock nets and the clock cells
# fed only by them take it.
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
    $net setDoNotTouch 1
}

# A flagged cell also refuses buffers at its inputs, which stops the repair
# at the first hold buffer for a register (RSZ-3006). Registers and clock
# gates are therefore kept by their masters: every size of each of their
# families is barred, so none is resized, and unchanged cells stay in place
# through the round. Macros are fixed and come in one size.
set clock_cells     {}
set frozen_families {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst       [$iterm getInst]
        set data_input 0
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
                set data_input 1
            }
        }
        if {$data_input} {
            lappend frozen_families [regsub {_[0-9]+$} [[$inst getMaster] getName] {_*}]
        } else {
            $inst setDoNotTouch 1
            lappend clock_cells $inst
        }
    }
}

# The SRAM views are clocked, so all_registers lists the macros as well
set registers 0
foreach register [all_registers -cells] {
    set master [[sta::sta_to_db_inst $register] getMaster]
    if {![$master isBlock]} {
        lappend frozen_families [regsub {_[0-9]+$} [$master getName] {_*}]
        incr registers
    }
}
set frozen_families [lsort -unique $frozen_families]
set_dont_use $frozen_families

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isFixed]} {
            error "eco: macro [$inst getName] is not fixed"
        }
        incr macros
    }
}

puts [format "report: eco frozen %d clock nets, %d clock cells, %d registers, %d macros, masters %s" \
    [llength $clock_nets] [llength $clock_cells] $registers $macros $frozen_families]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set step_start [clock seconds]
round_begin eco

# Hold repair covers all three corners at once with the revision's
# uncertainty, on the base's extracted wires. The route of the whole block
# that follows moves hold by tens of picoseconds: in run eco-2,
# scan_in[2] to u_trig_x.addr1_q[1] went from +0.011 ns to -0.041 ns at ff
# with a 10 ps margin.
set hold_margin 0.08

repair_timing -hold -hold_margin $hold_margin

# Nets whose pins exceed LIMIT on the present wires, as a dict keyed by name.
# The revision's limit, which func.sdc sets in max_transition, is put back.
proc slew_risk_nets {limit report} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $::max_transition [current_design]

    set block [ord::get_db_block]
    set nets  [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        if {[string first / $name] >= 0} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {![$net isSpecial] && ![$net isDoNotTouch]} {
            dict set nets [$net getName] 1
        }
    }
    close $channel
    return $nets
}

# Slew repair of NETS alone, with every wire priced at SCALE times met1's
# capacitance. Every other net is held, so that the scale does not spread
# buffers over the whole block. The flow's estimate is put back.
proc repair_slew_of {nets scale} {
    global wire_res_per_um wire_cap_per_um eco_slew_margin cap_margin
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    set_wire_rc -signal -resistance $wire_res_per_um -capacitance [expr {$wire_cap_per_um * $scale}]
    estimate_parasitics -placement
    repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    uplevel #0 source flow/wire_rc.tcl
    estimate_parasitics -placement
}

# Nets at risk of the limit are picked on the extracted wires. The placement
# estimate read the slew of such nets 1.2 to 1.9 times too low: in run
# eco-2 all 145 pins over 0.9 ns after routing had been over 0.8 ns on the
# base's extraction and under 0.81 ns by the estimate, so the repair never
# saw them.
set eco_select_slew 0.75

set block [ord::get_db_block]
set selected_nets [slew_risk_nets $eco_select_slew $report_dir/6_eco_slew_select.rpt]
puts "report: eco nets over $eco_select_slew ns on the extracted wires [dict size $selected_nets]"

set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

# Slew and setup are repaired on the placement estimate of every wire. On
# the extracted wires alone the resizer prices each net that it changes with
# no wire at all (EST-0027), and in run eco-1 it drove long wires
# with clkbuf_1 buffers: 114 pins over 0.9 ns after routing, up to 3.0 ns,
# and setup at -0.460 ns. The resizer refuses extracted and estimated wires
# together (EST-0104), so the estimate replaces the extraction here. It
# read setup 0.15 ns worse than the extraction on route-9's base, which errs
# on the safe side.
estimate_parasitics -placement
corner_report eco_placed

# Slew keeps 10% in reserve, 0.81 ns of the 0.9 ns limit
set eco_slew_margin 10

repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin

# The picked nets and the nets that the repair made are repaired again at
# twice the estimate's capacitance, which read above the extraction on all
# but 2 of eco-2's 145 pins. Drivers sized up there load the nets before
# them, so the nets then over the reserve get the same repair.
set eco_wire_cap_scale [expr {2.0 * $wire_cap_scale}]

foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
        dict set selected_nets [$net getName] 1
    }
}
repair_slew_of $selected_nets $eco_wire_cap_scale

set loaded_nets [slew_risk_nets [expr {$::max_transition * (1.0 - $eco_slew_margin / 100.0)}] \
    $report_dir/6_eco_slew_loaded.rpt]
puts "report: eco nets over the reserve after the repair of the picked nets [dict size $loaded_nets]"
if {[dict size $loaded_nets] > 0} {
    repair_slew_of $loaded_nets $eco_wire_cap_scale
}

# Setup is repaired only when it is below zero, by sizing ahead of
# buffering, and without pin swaps, clones or removed buffers, which the
# frozen logic forbids
set setup_margin 0.03

if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,buffer \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100
}

# The transition and setup repair size up and buffer drivers on paths that
# the hold repair had padded, which takes some of them under the hold
# limit. Hold is repaired again on the estimate that those repairs used,
# with the same margin.
corner_report eco_resized
set cells_before_rehold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "report: eco hold repair after the transition and setup repair added [expr {[llength [$block getInsts]] - $cells_before_rehold}] cells"

corner_report eco_estimate
puts [format "report: eco repair of slew and timing took %d s" [expr {[clock seconds] - $step_start}]]

# The flags go once the repair is done, since antenna repair stops at a
# diode for a flagged net (ODB-0373). The round moves no unchanged cell.
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization, routing and fill
# ------------------------------------------------------------------------------

set step_start [clock seconds]
round_place
set clock_names [eco_clock_names]
eco_reroute $clock_names $report_dir/6_eco_congestion.rpt
puts [format "report: eco placement and global route took %d s" [expr {[clock seconds] - $step_start}]]

round_antennas_before_route
eco_release_diode_nets
round_restore_guides

# Every kept signal net with a wire in the central band is routed again as
# well, over its global route of before the round. With those nets held,
# the routes of run eco-6 left 73 to 106 markers, most of them shorts on
# met1 and met2 between released nets, in the 50 um squares of this window.
# The changed nets there need more room than the held wires leave them, and
# releasing only the nets within 3 um of each marker did not converge.
set eco_release_window {750 900 1100 1000}

set dbu        [$block getDbUnitsPerMicron]
set window     [lmap value $eco_release_window {expr {round($value * $dbu)}}]
set path_iter  [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set window_nets [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $clock_names $name]} {
        continue
    }
    lassign $window x0 y0 x1 y1
    $path_iter begin $wire
    while {![dict exists $window_nets $name] && [$path_iter getNextPath $wire_path]} {
        while {[$path_iter getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                dict set window_nets $name 1
                break
            }
        }
    }
}
eco_release $window_nets
puts "report: eco kept nets in the window $eco_release_window um routed again [dict size $window_nets], nets without wires $round_rerouted"

write_db $eco_dir/6_eco_groute.odb

set step_start [clock seconds]
eco_route $eco_dir/6_eco_groute.odb $eco_dir/6_eco_routed.odb [dict keys $clock_names] \
    $report_dir/6_eco $eco_dir/6_eco_maze.log
puts [format "report: eco detailed route, antennas and fill took %d s" [expr {[clock seconds] - $step_start}]]

# The last route session filled the block and counted the round's cells. The
# views, the extraction at every corner and the report come from the final
# stage's script in a session of its own (FINAL_INPUT, FINAL_STAGE).
