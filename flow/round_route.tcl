# ------------------------------------------------------------------------------
# round_route.tcl    One detailed route of a repair round, in a session of its own
# ------------------------------------------------------------------------------

# Started by round_route_loop (flow/round.tcl), which sets:
#   ROUND_STATE           the round's snapshot (round_save_state)
#   ROUND_DB              database to route
#   ROUND_NEXT_DB         database for the next session (exit code 3)
#   ROUND_OUT_DB          the round's result, routed and filled (exit code 0)
#   ROUND_REPORT          prefix of the router's marker and antenna reports
#   ROUND_MAZE            the router's maze log

# Diode rounds of earlier sessions of the round are counted in
# ROUND_REPORT_antenna_rounds.txt.

source flow/settings.tcl
source flow/stage.tcl
source flow/round.tcl
set_thread_count $threads

foreach name {ROUND_STATE ROUND_DB ROUND_NEXT_DB ROUND_OUT_DB ROUND_REPORT ROUND_MAZE} {
    if {![info exists ::env($name)]} {
        error "round_route: $name is not set"
    }
}

source flow/libraries.tcl
read_db $::env(ROUND_DB)
round_load_state $::env(ROUND_STATE)

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block  [ord::get_db_block]
set prefix $::env(ROUND_REPORT)

# Each route stops at iteration 30: past that, the router only repeats a
# marker that it cannot clear (the base's met1 spacing marker at the
# keep-out corner held it there for 20 minutes a route).
set arguments [list \
    -output_drc            ${prefix}_drc.rpt \
    -output_maze           $::env(ROUND_MAZE) \
    -drc_report_iter_step  5 \
    -droute_end_iter       30 \
    -verbose               1]

# Wires off the nets of pins that the router found without access point.
# The database still holds what the last session wrote: the router writes
# its wires only once it has finished.
proc release_pins {output} {
    global round_stage block
    set released 0
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin   [string map {\\ {}} $pin]
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "$round_stage: no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "report: $round_stage $pin has no access point, [$net getName] is routed again"
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    return $released
}

# Rerouted long nets can break the antenna rule again, so diodes and routes
# repeat, up to antenna_rounds_limit diode rounds in all sessions. The routes
# after a diode round run in this session, as the flow's own detailed-route
# stage runs them.
set rounds_file ${prefix}_antenna_rounds.txt
set antenna_rounds 0
if {[file exists $rounds_file]} {
    set antenna_rounds [string trim [read [set channel [open $rounds_file]]]]
    close $channel
}

# Nets that got a diode since the last finished route. The route that joins
# the diodes runs in this session; if it stops, the next session routes these
# nets anew from their guides.
set diode_nets {}

while {1} {
    set start [clock seconds]
    if {[catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        if {[release_pins $output] == 0} {
            error "$round_stage: DRT-1231 on no routed net: $message"
        }
        foreach name $diode_nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        write_db $::env(ROUND_NEXT_DB)
        exit 3
    }
    puts [format "report: %s detailed route took %d s" $round_stage [expr {[clock seconds] - $start}]]

    set violations [check_antennas]
    if {$violations == 0 || $antenna_rounds >= $antenna_rounds_limit} {
        break
    }
    set diodes_before {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master} {
            dict set diodes_before [$inst getName] 1
        }
    }
    repair_antennas_locked [lock_unchanged] -ratio_margin $antenna_ratio_margin
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master && ![dict exists $diodes_before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend diode_nets [[$iterm getNet] getName]
                }
            }
        }
    }
    set diode_nets [lsort -unique $diode_nets]
    incr antenna_rounds
    set channel [open $rounds_file w]
    puts $channel $antenna_rounds
    close $channel
    puts "report: $round_stage diode round $antenna_rounds for $violations nets, diodes on [llength $diode_nets] nets"
}

check_antennas -report_file ${prefix}_antennas.rpt
puts "report: $round_stage antenna rounds $antenna_rounds, nets over the antenna rule [check_antennas]"
puts "report: $round_stage DRC markers [marker_count ${prefix}_drc.rpt]"

round_fill
round_report

write_db $::env(ROUND_OUT_DB)
