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
set access_rounds_limit  4

# Every signal wire is removed once the repair has placed its cells, the
# changed nets have their global routes and the antennas on those routes have
# their diodes (round_reroute_all), and the round's detailed route routes the
# whole block from the global routes, as the detailed-route stage does from
# 5_1_groute.odb. In run route-6, routes over the wires that the round kept
# met DRT-1231 (a pin without access point) on the outputs of unchanged
# clock-tree and logic cells and counted about half a million violations in
# their first pass. They did so with the wires of every net whose global route
# the incremental router had changed taken off too (1,583 nets). With every
# signal wire off, the same database routed past the point where those routes
# had stopped.
set round_reroute_all 1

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

# Global routes of each signal net, as lists of guides (layer, via layer,
# box, congested, jumper, connected to a terminal), sorted so that two
# snapshots compare equal whatever order the database returns them in
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return [lsort -unique $guides]
}

proc net_guides {block} {
    set guides [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set guides [$net getName] [guide_list $net]
        }
    }
    return $guides
}

proc round_begin {stage} {
    global round_stage round_cells round_pins round_ndr_nets round_guides
    set round_stage $stage
    set block [ord::get_db_block]
    remove_fillers
    set round_cells  [cell_states $block]
    set round_pins   [net_pins $block]
    set round_guides [net_guides $block]
    # The clock trunk's spacing rule comes off: kept on, it stopped the
    # round's antenna repair in run route-5 (GRT-0183, heap underflow in 3D
    # maze routing, just after GRT-0273 had dropped the rule on a trunk net).
    # The trunk nets then lose their wires, drawn to the rule, and are routed
    # again without it (round_reroute).
    set round_ndr_nets {}
    set ::round_ndr_rules [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set ::round_ndr_rules [$net getName] [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
            lappend round_ndr_nets [$net getName]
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

# repair_antennas with the cells of LOCKED held in place. The command
# legalizes its new diodes around locked cells without the tie cells'
# padding: in run route-8 it put ANTENNA_3055 into the two-site gap between
# the tie cells u_focus_0.u_sram_48 and u_focus_0.u_sram_49, and the next
# placement check failed (DPL-0011, DPL-0033). Its new diodes come out FIRM;
# they are placed again here around the locked cells, which the detailed
# placer does with the padding, and only a diode on an illegal site moves.
# Returns the number of new diodes.
proc repair_antennas_locked {locked args} {
    global diode_master
    set block [ord::get_db_block]
    set firm_before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set firm_before [$inst getName] 1
        }
    }
    repair_antennas $diode_master {*}$args
    set new_diodes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] eq $diode_master
            && ![dict exists $firm_before [$inst getName]]} {
            $inst setPlacementStatus PLACED
            lappend new_diodes $inst
        }
    }
    if {[llength $new_diodes] > 0} {
        detailed_placement
    }
    unlock $locked
    check_placement -verbose
    return [llength $new_diodes]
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

# Signal nets that the round changed: their pins changed, a cell on them
# was added, resized, moved or turned (diodes included), or the round took
# their spacing rule off. Returns a dict keyed by net.
proc round_changed_nets {} {
    global round_cells round_pins round_ndr_nets
    set block [ord::get_db_block]
    set ndr_nets [dict create]
    foreach name $round_ndr_nets {
        dict set ndr_nets $name 1
    }
    set changed_cells [dict create]
    dict for {name state} [cell_states $block] {
        if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state} {
            dict set changed_cells $name 1
        }
    }
    set pins_now [net_pins $block]
    set changed_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name    [$net getName]
        set changed [expr {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [dict get $pins_now $name]
                           || [dict exists $ndr_nets $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            dict set changed_nets $name 1
        }
    }
    return $changed_nets
}

# A net that the round changed loses its wires; the count of such nets is
# reported. Nets to the block's pins are treated as the others: the router
# misread its own wire at a die-edge pin (DRT-1010) only after an extraction
# in the same session, which no longer happens. The wires come off ahead of the incremental global route's end: all of them taken off
# there (run route-6) kept that route maze-routing for more than 20 minutes.
proc round_reroute {congestion_report} {
    global round_rerouted
    set block [ord::get_db_block]
    set changed_nets [round_changed_nets]
    set round_rerouted [dict size $changed_nets]
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # The round's routes must leave no overflow: with -allow_congestion here
    # the detailed router refused the guides (DRT-0352, run route-5). They
    # keep the router's default reserves: with the global-route stage's, the
    # incremental route after the antenna diodes stopped with GRT-0232 (run
    # route-6).
    global_route -end_incremental -congestion_report_file $congestion_report
}

# Nets that the round left alone get their global routes of before the
# round back. The incremental global route rerouted nets that the repair had
# not touched: in run route-6 it changed the guides of 1,793 nets, 1,289 of
# them in the multiply-add array, and moved them down from met2-met4 (met2
# guides 11,512 to 6,480, met3 4,728 to 1,472, met4 852 to 269); a route of
# the whole block from those guides still counted 20,806 violations after
# its sixth pass in the array, where the detailed-route stage had 3,338.
# The nets that the round changed (round_changed_nets) keep its routes.
proc round_restore_guides {} {
    global round_stage round_guides
    set block [ord::get_db_block]
    set tech  [$block getTech]
    set changed_nets [round_changed_nets]
    set restored 0
    set kept     0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed_nets $name]} {
            continue
        }
        set before [dict get $round_guides $name]
        if {[guide_list $net] eq $before} {
            incr kept
            continue
        }
        $net clearGuides
        foreach guide $before {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
            set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $rect $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $term
        }
        if {[guide_list $net] ne $before} {
            error "$round_stage: the global route of $name did not come back as it was"
        }
        incr restored
    }
    puts "report: $round_stage global routes of before the round restored on $restored unchanged nets, $kept unchanged nets kept theirs"
}

# The rest of the signal wires come off after the antenna repair on the
# global routes, which checks the kept nets on their wires
proc round_release_wires {} {
    global round_stage round_reroute_all
    if {!$round_reroute_all} {
        return
    }
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    puts "report: $round_stage wires taken off $released more nets, routed again from their global routes"
}

# ------------------------------------------------------------------------------
# Round state across sessions
# ------------------------------------------------------------------------------

# The round's detailed routes run in sessions of their own (see
# round_route_loop), which read the snapshot from this file
proc round_save_state {file} {
    global round_stage round_cells round_rerouted
    set channel [open $file w]
    puts $channel "# Repair round state, written by round_save_state (flow/round.tcl)"
    foreach name {round_stage round_cells round_rerouted} {
        puts $channel [list set ::$name [set $name]]
    }
    close $channel
}

proc round_load_state {file} {
    source $file
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Nets that broke the antenna rule before the round get their diodes on the
# round's global routes, ahead of the first detailed route, so that one route
# serves the repair and them. Run route-4 left 92 such nets after detailed
# routing.
proc round_antennas_before_route {} {
    global round_stage diode_master antenna_ratio_margin
    set violations [check_antennas]
    if {$violations > 0} {
        repair_antennas_locked [lock_unchanged] -ratio_margin $antenna_ratio_margin
    }
    puts "report: $round_stage nets over the antenna rule before routing $violations"
}

# Each detailed route of the round runs in a new session
# (flow/round_route.tcl) on the database that the last one wrote, so that a
# route that stops with DRT-1231 (a pin without access point) is retried
# from the database as written and not from the router's own copy, which
# the stopped workers leave without their wires. The session that meets
# DRT-1231 takes the wires off those pins' nets, writes the database and
# ends; the next session routes from there. (Run route-6 showed that the
# large first-pass counts of route-5's third route came from routing over
# read wires at all, not from that copy; see round_reroute_all.)
# Exit codes of a session: 0 routed and finished, 3 stopped at DRT-1231.
proc round_route_loop {db_in db_out report_prefix maze_log} {
    global round_stage threads access_rounds_limit
    set state ${report_prefix}_state.tcl
    round_save_state $state
    file delete {*}[glob -nocomplain ${report_prefix}_drc.rpt*]

    file delete ${report_prefix}_antenna_rounds.txt
    set access_rounds 0
    set db            $db_in
    for {set attempt 1} {1} {incr attempt} {
        set next [file rootname $db_out]_attempt$attempt.odb
        set log  ${report_prefix}_route$attempt.log
        set start [clock seconds]
        set ::env(ROUND_STATE)          $state
        set ::env(ROUND_DB)             $db
        set ::env(ROUND_NEXT_DB)        $next
        set ::env(ROUND_OUT_DB)         $db_out
        set ::env(ROUND_REPORT)         $report_prefix
        set ::env(ROUND_MAZE)           $maze_log
        set status [catch {exec openroad -no_init -exit -threads $threads flow/round_route.tcl >& $log} message options]
        foreach name [array names ::env ROUND_*] {
            unset ::env($name)
        }
        set code 0
        if {$status} {
            lassign [dict get $options -errorcode] kind pid child_code
            if {$kind ne "CHILDSTATUS"} {
                error "$round_stage: route session $attempt did not run ($message)"
            }
            set code $child_code
        }
        if {![catch {exec grep {^report:} $log} lines]} {
            puts $lines
        }
        puts [format "report: %s route session %d ended with code %d after %d s" \
            $round_stage $attempt $code [expr {[clock seconds] - $start}]]
        switch -- $code {
            0 {
                return
            }
            3 {
                incr access_rounds
                if {$access_rounds > $access_rounds_limit} {
                    error "$round_stage: DRT-1231 in $access_rounds routes, see $log"
                }
            }
            default {
                error "$round_stage: route session $attempt failed with code $code, see $log"
            }
        }
        set db $next
    }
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
