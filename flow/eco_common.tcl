# ------------------------------------------------------------------------------
# eco_common.tcl    Session opening and incremental route of the ECO
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
source flow/round.tcl
source flow/eco_hold.tcl
set_thread_count $threads

# A trial may write elsewhere. The ECO never writes into the base's folder,
# which sign-off's frozen check compares with.
set eco_dir build/eco
if {[info exists ::env(ECO_BUILD_DIR)]} {
    set eco_dir $::env(ECO_BUILD_DIR)
}
foreach base_folder [list build/$design_name $build_dir] {
    if {[file normalize $eco_dir] eq [file normalize $base_folder]} {
        error "eco: $eco_dir is the base flow's folder, choose another"
    }
}
set report_dir $eco_dir/reports
file mkdir $eco_dir $report_dir

# ------------------------------------------------------------------------------
# Session opening
# ------------------------------------------------------------------------------

# DB with its wires extracted at every corner (PARASITICS_CORNER.spef) and
# the revision's constraints: the ECO revision's set 60 ps of hold
# uncertainty and the 0.9 ns transition limit. The base's fix stage sets
# eco_revision to base. The SDC is read on the extracted wires, which set
# the mean clock arrival at the ports.
set eco_revision eco

proc eco_open {db parasitics} {
    global dont_use tie_master tie_padding_sites min_routing_layer max_routing_layer min_clock_layer func_sdc
    global eco_revision
    uplevel #0 source flow/libraries.tcl
    read_db $db

    # The resizer asks for the estimate's wire values even when it only sizes
    uplevel #0 source flow/wire_rc.tcl

    set_dont_use $dont_use
    set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

    corner_parasitics $db $parasitics
    read_corner_parasitics $parasitics

    set ::env(REVISION)    $eco_revision
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $func_sdc]
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Cells that the round added, resized, moved or turned, as a dict keyed by name
proc eco_changed_cells {} {
    global round_cells
    set cells [dict create]
    dict for {name state} [cell_states [ord::get_db_block]] {
        if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state} {
            dict set cells $name 1
        }
    }
    return $cells
}

# A kept met1 wire or via over a changed cell's pins or its met1 obstruction,
# closer than met1's spacing, takes the room that the router needs to reach
# those pins. Such nets are routed again with the changed ones. Returns a
# dict of net names, each with the cell it crosses.
set eco_access_layer   met1
set eco_access_spacing 0.14

proc eco_overlap_nets {cells} {
    global eco_access_layer eco_access_spacing
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bloat [expr {round($eco_access_spacing * $dbu)}]

    # Pins and obstructions of the cells, binned by 10 um squares
    set bin_size [expr {10 * $dbu}]
    set bins [dict create]
    dict for {name flag} $cells {
        set inst  [$block findInst $name]
        set boxes {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set box [$iterm getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        # Obstructions are in the master's frame; cells stand in rows as R0 or MX
        set master [$inst getMaster]
        set outline [$inst getBBox]
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] ne $eco_access_layer} {
                continue
            }
            set x0 [expr {[$outline xMin] + [$obstruction xMin]}]
            set x1 [expr {[$outline xMin] + [$obstruction xMax]}]
            switch -- [$inst getOrient] {
                R0 {
                    set y0 [expr {[$outline yMin] + [$obstruction yMin]}]
                    set y1 [expr {[$outline yMin] + [$obstruction yMax]}]
                }
                MX {
                    set y0 [expr {[$outline yMax] - [$obstruction yMax]}]
                    set y1 [expr {[$outline yMax] - [$obstruction yMin]}]
                }
                default {
                    error "eco: $name stands as [$inst getOrient], not R0 or MX"
                }
            }
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set entry [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}] $name]
            for {set x [expr {[lindex $entry 0] / $bin_size}]} {$x <= [lindex $entry 2] / $bin_size} {incr x} {
                for {set y [expr {[lindex $entry 1] / $bin_size}]} {$y <= [lindex $entry 3] / $bin_size} {incr y} {
                    dict lappend bins $x,$y $entry
                }
            }
        }
    }

    set found    [dict create]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via    [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {$eco_access_layer ni $layers} {
                    continue
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
                    for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
                        if {![dict exists $bins $x,$y]} {
                            continue
                        }
                        foreach entry [dict get $bins $x,$y] {
                            lassign $entry bx0 by0 bx1 by1 cell
                            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                                dict set found $name $cell
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}

# The changed nets and the kept nets over changed cells lose their wires,
# and the changed nets get new global routes. A clock net among the changed
# nets is an error. A clock net over a changed cell is routed again over
# its global route, since a held clock wire over a pin leaves the router no
# way to it: 40 of the 77 markers after pass 15 of eco-8's first route were
# such wires. The frozen check compares the clock tree's cells and sinks,
# not its wires.
proc eco_reroute {clock_names congestion_report} {
    global round_stage round_rerouted eco_rerouted_cells
    set changed [round_changed_nets]
    foreach name [dict keys $changed] {
        if {[dict exists $clock_names $name]} {
            error "$round_stage: clock net $name changed"
        }
    }

    set cells [eco_changed_cells]
    set eco_rerouted_cells $cells
    puts "report: $round_stage cells added, resized, moved or turned [dict size $cells], nets on them or with changed pins [dict size $changed]"

    set overlap   [eco_overlap_nets $cells]
    set added     0
    set clock_hit {}
    dict for {name cell} $overlap {
        if {[dict exists $changed $name]} {
            continue
        }
        if {[dict exists $clock_names $name]} {
            lappend clock_hit "$name ($cell)"
        }
        dict set changed $name 1
        incr added
    }
    puts "report: $round_stage kept nets over changed cells routed again $added"
    puts "report: $round_stage clock nets among them [llength $clock_hit]: $clock_hit"

    eco_release $changed
    puts "report: $round_stage nets without wires before the global route $round_rerouted"

    # The incremental global route takes the wires off every net whose global
    # route it changes, clock nets included (run eco-5: 1,302 nets, 110 of
    # them clock nets). Detached across it, the kept wires made it route
    # every net again. Each kept wire is copied before it and put back where
    # it was taken off; round_restore_guides then gives those nets their
    # global routes back.
    set block  [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            lappend copies $net $copy
        }
    }

    # No overflow allowed here: with -allow_congestion the detailed router
    # refused the guides (DRT-0352, run route-5)
    global_route -end_incremental -congestion_report_file $congestion_report

    # A wire without a net warns when it goes (ODB-0062)
    suppress_message ODB 62
    set restored 0
    foreach {net copy} $copies {
        if {[$net getWire] eq "NULL"} {
            set wire [odb::dbWire_create $net]
            $wire append $copy
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62
    puts "report: $round_stage kept wires put back on $restored nets that the global route took them off"
    # Nets that still have no wire are routed again with the released ones
    global eco_rerouted_nets
    set unwired [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![dict exists $eco_rerouted_nets [$net getName]]} {
            dict set unwired [$net getName] 1
        }
    }
    eco_release $unwired
    puts "report: $round_stage nets without wires after the global route $round_rerouted, not released by the stage [dict size $unwired]: [dict keys $unwired]"
}

# Nets that the antenna repair on the global routes gave a diode lose their
# wires too, and so do the kept nets over the new diodes; nets whose wires
# the repair's own global route took off are released with them
proc eco_release_diode_nets {} {
    global round_stage eco_rerouted_cells
    set release [round_changed_nets]
    eco_release_unreleased "after the antenna repair on the global routes"
    set diodes  [dict create]
    dict for {name flag} [eco_changed_cells] {
        if {![dict exists $eco_rerouted_cells $name]} {
            dict set diodes $name 1
        }
    }
    dict for {name cell} [eco_overlap_nets $diodes] {
        dict set release $name 1
    }
    puts "report: $round_stage new diodes [dict size $diodes], nets on them or over them that still had wires [eco_release $release]"
}

# Wires off the nets of NAMES (a dict keyed by name). Every net that the
# round routes again is kept in eco_rerouted_nets, and round_rerouted counts
# them. Returns how many nets lost wires here.
set eco_rerouted_nets [dict create]

proc eco_release {names} {
    global eco_rerouted_nets round_rerouted
    set block    [ord::get_db_block]
    set released 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
        dict set eco_rerouted_nets $name 1
    }
    set round_rerouted [dict size $eco_rerouted_nets]
    return $released
}

# The round's state for its route sessions, with the names of the nets that
# it routes again
proc eco_save_state {file} {
    global eco_rerouted_nets
    round_save_state $file
    set channel [open $file a]
    puts $channel [list set ::eco_rerouted_nets $eco_rerouted_nets]
    close $channel
}

# ------------------------------------------------------------------------------
# Wires of the routed nets
# ------------------------------------------------------------------------------

# Nets of two or more pins without a wire that no round released, as a
# list of names. The stage routes a net only if it was released, so such a
# net would stay open, and a clock net among them would be held without a
# wire.
proc eco_unreleased_nets {} {
    global eco_rerouted_nets
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![dict exists $eco_rerouted_nets [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Such nets are released, so that the next route wires them, and reported
# with the step (WHEN) after which they were found. A route session does
# this when it starts and before it writes its database. Returns their
# number.
proc eco_release_unreleased {when} {
    global round_stage
    set names [eco_unreleased_nets]
    set release [dict create]
    foreach name $names {
        dict set release $name 1
    }
    eco_release $release
    puts "report: $round_stage $when, nets without wires that no round had released, routed again [llength $names]: $names"
    return [llength $names]
}

# Every net of two or more pins leaves the stage's route with a wire
proc check_wired {} {
    global round_stage
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    if {[llength $names] > 0} {
        error "$round_stage: [llength $names] nets of two or more pins have no wire after the route: [lrange $names 0 19]"
    }
}

# One diode round on the routed database. Returns the nets to route again,
# as a dict keyed by name; CLOCKS (a dict keyed by name) are the clock nets.
# The repair's own global route takes the wires off the nets whose routes
# it changes, the nets of its diodes among them, and its legalization and
# the placement after it may move cells. The nets of the new and moved
# cells, the nets over those cells and every net that lost its wire in the
# round, clock nets included, are routed again.
proc eco_diode_round {clocks} {
    global round_stage diode_master antenna_ratio_margin
    set block [ord::get_db_block]
    set states_before [cell_states $block]
    set wired_before  [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set wired_before [$net getName] 1
        }
    }
    repair_antennas_locked [lock_unchanged] -ratio_margin $antenna_ratio_margin

    set diodes [dict create]
    set moved  [dict create]
    dict for {name state} [cell_states $block] {
        if {![dict exists $states_before $name]} {
            if {[lindex $state 0] ne $diode_master} {
                error "$round_stage: the antenna repair added $name, a [lindex $state 0]"
            }
            dict set diodes $name 1
        } elseif {[dict get $states_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set cells      [dict merge $diodes $moved]
    set release    [dict create]
    set diode_nets [dict create]
    dict for {name flag} $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set release [$net getName] 1
                if {[dict exists $diodes $name]} {
                    dict set diode_nets [$net getName] 1
                }
            }
        }
    }
    dict for {name cell} [eco_overlap_nets $cells] {
        dict set release $name 1
    }
    set unwired       {}
    set unwired_clock {}
    dict for {name flag} $wired_before {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend unwired $name
            dict set release $name 1
            if {[dict exists $clocks $name]} {
                lappend unwired_clock $name
            }
        }
    }
    puts "report: $round_stage diode round: diodes on [dict size $diode_nets] nets, cells moved [dict size $moved]: [dict keys $moved]"
    puts "report: $round_stage diode round: wires taken off by the repair [llength $unwired], clock nets among them [llength $unwired_clock]: $unwired_clock"
    puts "report: $round_stage diode round: nets routed again [dict size $release]"
    return $release
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Clock nets of the session's constraints, as a dict keyed by name
proc eco_clock_names {} {
    set names [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Each detailed route runs in a session of its own (flow/eco_route.tcl) on
# the database that the last one wrote, with routed nets held as fixed
# shapes, so that the router neither rips them up nor needs their pins'
# access points. The router otherwise reroutes clock leaf nets beside a
# change and stopped there with DRT-1231 (run route-6). A session that
# meets DRT-1231 takes the wires off the named pins' nets and off the
# signal nets over their cells, and one that adds diodes releases their
# nets; the next session routes them. HELD names the clock nets.
set eco_access_rounds_limit 3

proc eco_route {db_in db_out held report_prefix maze_log} {
    global round_stage threads eco_access_rounds_limit
    set state ${report_prefix}_state.tcl
    eco_save_state $state
    set held_file ${report_prefix}_held.txt
    set channel [open $held_file w]
    puts $channel $held
    close $channel
    file delete {*}[glob -nocomplain ${report_prefix}_drc.rpt*] ${report_prefix}_antenna_rounds.txt

    set access_rounds 0
    set db            $db_in
    for {set session 1} {1} {incr session} {
        set next [file rootname $db_out]_session$session.odb
        set log  ${report_prefix}_route$session.log
        set start [clock seconds]
        set ::env(ROUND_STATE)   $state
        set ::env(ROUND_DB)      $db
        set ::env(ROUND_NEXT_DB) $next
        set ::env(ROUND_OUT_DB)  $db_out
        set ::env(ROUND_REPORT)  $report_prefix
        set ::env(ROUND_MAZE)    $maze_log
        set ::env(ECO_HELD_NETS) $held_file
        set status [catch {exec openroad -no_init -exit -threads $threads flow/eco_route.tcl >& $log} message options]
        foreach name {ROUND_STATE ROUND_DB ROUND_NEXT_DB ROUND_OUT_DB ROUND_REPORT ROUND_MAZE ECO_HELD_NETS} {
            unset ::env($name)
        }
        set code 0
        if {$status} {
            lassign [dict get $options -errorcode] kind pid child_code
            if {$kind ne "CHILDSTATUS"} {
                error "$round_stage: route session $session did not run ($message)"
            }
            set code $child_code
        }
        if {![catch {exec grep {^report:} $log} lines]} {
            puts $lines
        }
        puts [format "report: %s route session %d ended with code %d after %d s" \
            $round_stage $session $code [expr {[clock seconds] - $start}]]
        switch -- $code {
            0 {
                return
            }
            3 {
                if {[incr access_rounds] > $eco_access_rounds_limit} {
                    error "$round_stage: DRT-1231 in $access_rounds routes, see $log"
                }
            }
            4 {
                # Diode nets released
            }
            default {
                error "$round_stage: route session $session failed with code $code, see $log"
            }
        }
        set db $next
    }
}
