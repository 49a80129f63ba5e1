# ------------------------------------------------------------------------------
# round.tcl    Repair round on a routed database
# ------------------------------------------------------------------------------

# Shared by the post-route repair and the ECO revision. Summary lines carry
# the stage name given to round_begin.

set fill_masters {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

set diode_master         sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 10
set antenna_rounds_limit 3
set access_rounds_limit  3

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# Each corner is extracted from the written database in an openroad session
# of its own, the three side by side, so that the wires of this session stay
# as the router left them. Writes PREFIX_CORNER.spef and PREFIX_CORNER.log.
proc corner_parasitics {db prefix} {
    global corner_libs
    set start  [clock seconds]
    set script ""
    foreach corner [dict keys $corner_libs] {
        append script "EXTRACT_DB=$db EXTRACT_CORNER=$corner EXTRACT_SPEF=${prefix}_$corner.spef\
            openroad -no_init -exit -threads 1 flow/extract.tcl > ${prefix}_$corner.log 2>&1 &\n"
        append script "jobs+=(\$!)\n"
    }
    append script "for job in \"\${jobs\[@\]}\"; do wait \$job; done\n"
    if {[catch {exec bash -e -c $script} message]} {
        error "extraction of $db failed ($message), see ${prefix}_*.log"
    }
    puts [format "report: extraction of %s at %s took %d s" [file tail $db] [dict keys $corner_libs] \
        [expr {[clock seconds] - $start}]]
}

proc read_corner_parasitics {prefix} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Setup and hold of both clocks at every corner, and the slew misses
proc corner_report {stage} {
    global corner_libs
    foreach {delay check} {max setup min hold} {
        foreach corner [dict keys $corner_libs] {
            foreach clock {clk_core clk_link} {
                lassign [clock_slack $clock $corner $delay] worst total count
                puts [format "report: %s %s %s %s WNS %.3f ns TNS %.3f ns (%d failing endpoints)" \
                    $stage $clock $corner $check $worst $total $count]
            }
        }
    }
    puts [format "report: %s pins over the slew limit %d" $stage [sta::max_slew_violation_count]]
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Master, place and orientation of each cell but fill
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of each signal net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc round_begin {stage} {
    global round_stage round_cells round_pins
    set round_stage $stage
    set block [ord::get_db_block]
    remove_fillers
    set round_cells [cell_states $block]
    set round_pins  [net_pins $block]
    # The clock trunk's spacing rule has done its work once the trunk is
    # routed. Kept on, it stopped the round's antenna repair in run route-5
    # (GRT-0183, heap underflow in 3D maze routing, just after GRT-0273 had
    # dropped the rule on a trunk net); unchanged nets keep their wires.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental -allow_congestion
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Placed cells of the snapshot that kept their master
proc lock_unchanged {} {
    global round_cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_cells $name]} {
            continue
        }
        if {[lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Only new and resized cells move
proc round_place {} {
    set locked [lock_unchanged]
    detailed_placement
    unlock $locked
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A net loses its wires when its pins changed or a cell on it was added,
# resized, moved or turned. Nets to the block's pins keep theirs otherwise:
# the router misread its own wire at a die-edge pin (DRT-1010) only after an
# extraction in the same session, which no longer happens.
proc round_reroute {congestion_report} {
    global round_cells round_pins round_rerouted
    set block [ord::get_db_block]

    set changed_cells [dict create]
    dict for {name state} [cell_states $block] {
        if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state} {
            dict set changed_cells $name 1
        }
    }

    set pins_now [net_pins $block]
    set round_rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name    [$net getName]
        set changed [expr {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [dict get $pins_now $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr round_rerouted $changed
    }

    # The round's routes must leave no overflow: with -allow_congestion here
    # the detailed router refused the guides (DRT-0352, run route-5)
    global_route -end_incremental -congestion_report_file $congestion_report
}

# A pin that loses its access to a new neighbour stops the router
# (DRT-1231), also on a net that the round did not touch. That net loses its
# wires and the route runs again.
proc route_with_access {arguments} {
    global round_stage access_rounds_limit
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set start [clock seconds]
        if {![catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
            puts [format "report: %s detailed route took %d s" $round_stage [expr {[clock seconds] - $start}]]
            return
        }
        if {![string match *DRT-1231* $message] || $attempt >= $access_rounds_limit} {
            error $message
        }
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            set pin   [string map {\\ {}} $pin]
            set split [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "$round_stage: no cell for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                puts "$round_stage: $pin has no access point, [$net getName] is routed again"
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# Rerouted long nets can break the antenna rule again, so diodes and routing
# repeat a few times. Each route stops at iteration 30: past that, the router
# only repeats a marker that it cannot clear (the base's met1 spacing marker
# at the keep-out corner held it there for 20 minutes a route).
proc round_route {report_prefix maze_log} {
    global round_stage diode_master antenna_ratio_margin antenna_rounds_limit
    file delete {*}[glob -nocomplain ${report_prefix}_drc.rpt*]

    set arguments [list \
        -output_drc            ${report_prefix}_drc.rpt \
        -output_maze           $maze_log \
        -drc_report_iter_step  5 \
        -droute_end_iter       30 \
        -verbose               1]

    # Nets that broke the rule before the round get their diodes ahead of the
    # first route, so that one route serves the repair and them. Run route-4
    # left 92 such nets after detailed routing.
    if {[check_antennas] > 0} {
        set locked [lock_unchanged]
        repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
        unlock $locked
    }

    route_with_access $arguments

    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < $antenna_rounds_limit} {
        set locked [lock_unchanged]
        repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
        unlock $locked
        route_with_access $arguments
        incr antenna_rounds
    }

    check_antennas -report_file ${report_prefix}_antennas.rpt
    puts "report: $round_stage antenna rounds $antenna_rounds, nets over the antenna rule [check_antennas]"
    puts "report: $round_stage DRC markers [marker_count ${report_prefix}_drc.rpt]"
}

# ------------------------------------------------------------------------------
# Fill and report
# ------------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to wires
proc round_fill {} {
    global fill_masters tie_master
    # The tie cells' padding keeps logic cells from abutting them (npc.2).
    # Fill may abut them, and with the padding kept the placement check
    # counted fill beside three tie cells as a fault (DPL-0011, DPL-0033 in
    # the ECO stage's trial).
    set_placement_padding -masters $tie_master -left 0 -right 0
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
}

# Counted as a frozen placement check counts them: a moved cell keeps its
# name and changes place or orientation. Fill is left out.
proc round_report {} {
    global round_stage round_cells round_rerouted diode_master
    set added    0
    set diodes   0
    set resized  0
    set moved    0
    set states   [cell_states [ord::get_db_block]]
    dict for {name state} $states {
        if {![dict exists $round_cells $name]} {
            incr added
            incr diodes [expr {[lindex $state 0] eq $diode_master}]
            continue
        }
        set before [dict get $round_cells $name]
        incr resized [expr {[lindex $before 0] ne [lindex $state 0]}]
        incr moved   [expr {[lrange $before 1 end] ne [lrange $state 1 end]}]
    }
    set removed 0
    foreach name [dict keys $round_cells] {
        incr removed [expr {![dict exists $states $name]}]
    }
    puts "report: $round_stage cells added $added (diodes $diodes), removed $removed, resized $resized, moved $moved"
    puts "report: $round_stage nets routed again $round_rerouted"
}
