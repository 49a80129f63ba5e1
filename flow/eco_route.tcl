# ------------------------------------------------------------------------------
# eco_route.tcl    One detailed route of the ECO over held nets
# ------------------------------------------------------------------------------

# Started by eco_route (flow/eco_common.tcl), which sets:
#   ROUND_STATE     the round's snapshot (round_save_state)
#   ROUND_DB        database to route
#   ROUND_NEXT_DB   database for the next session (exit codes 3 and 4)
#   ROUND_OUT_DB    the round's result, routed and filled (exit code 0)
#   ROUND_REPORT    prefix of the router's marker and antenna reports
#   ROUND_MAZE      the router's maze log
#   ECO_HELD_NETS   file with the names of the clock nets
# Every routed net is held. Exit codes: 0 routed and filled, 3 stopped at
# DRT-1231 with the named pins' nets released, 4 diodes added and their
# nets released. The state file is written again with the nets released
# here.

source flow/eco_common.tcl

foreach name {ROUND_STATE ROUND_DB ROUND_NEXT_DB ROUND_OUT_DB ROUND_REPORT ROUND_MAZE ECO_HELD_NETS} {
    if {![info exists ::env($name)]} {
        error "eco_route: $name is not set"
    }
}

source flow/libraries.tcl
read_db $::env(ROUND_DB)
round_load_state $::env(ROUND_STATE)

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block  [ord::get_db_block]
set prefix $::env(ROUND_REPORT)

eco_release_unreleased "at the start of the route session"

# A clock net without a wire has a single pin and nothing to hold, or a
# round released it and this route wires it
set channel [open $::env(ECO_HELD_NETS)]
set clock_names [read -nonewline $channel]
close $channel
set clock_set  [dict create]
set held_names {}
foreach name $clock_names {
    dict set clock_set $name 1
    if {[[$block findNet $name] getWire] ne "NULL"} {
        lappend held_names $name
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $clock_set [$net getName]]} {
        lappend held_names [$net getName]
    }
}
set held_set [dict create]
foreach name $held_names {
    dict set held_set $name 1
}
puts "report: $round_stage route holds all routed nets, [llength $held_names]"

# Rounds of one kind done in earlier sessions of the route, kept in FILE
proc rounds_done {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [string trim [read $channel]]
    close $channel
    return $count
}

proc rounds_write {file count} {
    set channel [open $file w]
    puts $channel $count
    close $channel
}

# The nets of RELEASE lose their wires, and the next session routes them
proc route_again {release} {
    eco_release $release
    eco_release_unreleased "before the next route"
    eco_save_state $::env(ROUND_STATE)
    write_db $::env(ROUND_NEXT_DB)
    exit 4
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The held nets are fixed shapes for this one route and come back as they
# were before anything else reads the database
set held [hold_nets $held_names]

set start [clock seconds]
set failed [catch {tee -variable output [list detailed_route \
    -output_drc           ${prefix}_drc.rpt \
    -output_maze          $::env(ROUND_MAZE) \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -verbose              1]} message]
restore_held_nets $held

if {$failed} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }

    # Pins without access point: their nets and the kept signal nets over
    # their cells lose their wires, and the next session routes them from
    # their guides
    set release [dict create]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin   [string map {\\ {}} $pin]
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "$round_stage: no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net eq "NULL"} {
            error "$round_stage: pin $pin has no net"
        }
        if {[dict exists $clock_set [$net getName]]} {
            error "$round_stage: clock net [$net getName] has no access point at $pin"
        }
        set kind [expr {[dict exists $round_cells [$inst getName]] ? "kept" : "new"}]
        set over {}
        dict for {name cell} [eco_overlap_nets [dict create [$inst getName] 1]] {
            if {![dict exists $clock_set $name] && $name ne [$net getName]} {
                lappend over $name
                dict set release $name 1
            }
        }
        dict set release [$net getName] 1
        puts "report: $round_stage $pin ($kind [[$inst getMaster] getName]) has no access point, [$net getName] and the nets over the cell routed again: $over"
    }
    if {[eco_release $release] == 0} {
        error "$round_stage: DRT-1231 on no routed net: $message"
    }
    eco_release_unreleased "before the next route"
    eco_save_state $::env(ROUND_STATE)
    write_db $::env(ROUND_NEXT_DB)
    exit 3
}
puts [format "report: %s detailed route took %d s, DRC markers %d" $round_stage [expr {[clock seconds] - $start}] \
    [marker_count ${prefix}_drc.rpt]]

# Markers left with every net held stay for the fix stage, which routes
# their nets again once, and for sign-off to count. Rounds that routed the
# nets near the markers again did not converge (eco-6: 86, 72, then 106
# markers; eco-7: 49, then 75), and a route with only the clock nets held
# routes every signal net again, beyond the nets_rerouted goal.
if {[marker_count ${prefix}_drc.rpt] > 0} {
    puts "report: $round_stage markers left after the route [marker_count ${prefix}_drc.rpt]"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again. A diode round
# releases the nets that it changed (eco_diode_round), and the next session
# routes them.
set rounds_file ${prefix}_antenna_rounds.txt
set antenna_rounds [rounds_done $rounds_file]

set violations [check_antennas]
if {$violations > 0 && $antenna_rounds < $antenna_rounds_limit} {
    rounds_write $rounds_file [incr antenna_rounds]
    puts "report: $round_stage diode round $antenna_rounds for $violations nets"
    route_again [eco_diode_round $clock_set]
}

check_antennas -report_file ${prefix}_antennas.rpt
puts "report: $round_stage antenna rounds $antenna_rounds, nets over the antenna rule [check_antennas]"
puts "report: $round_stage DRC markers [marker_count ${prefix}_drc.rpt]"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

check_wired

round_fill
round_report

set channel [open ${prefix}_rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $eco_rerouted_nets]] \n]
close $channel

write_db $::env(ROUND_OUT_DB)
