# ------------------------------------------------------------------------------
# eco_wires_test.tcl    The ECO route's wire checks and diode round, on a
#                       routed database
# ------------------------------------------------------------------------------

# Reads a routed database (ECO_TEST_DB) as a route session of the ECO stage
# reads its own, and checks, in order:
#   1. on the database as read, no net lacks a wire (eco_unreleased_nets and
#      check_wired, flow/eco_common.tcl);
#   2. with the wires taken off one clock net and one signal net, and no
#      net released, eco_unreleased_nets lists the two, check_wired fails
#      and names them, and eco_release_unreleased releases them;
#   3. with the two released, eco_unreleased_nets is empty and check_wired
#      still fails;
#   4. a diode round (eco_diode_round) with the antenna ratio margin at
#      ECO_TEST_MARGIN percent (default 10, the flow's), with the cells of
#      the window ECO_TEST_WINDOW (um, default the central band) free to
#      move as an ECO's changed cells are: every net that the round took
#      the wires off is among the nets that it returns, and once those are
#      released no net lacks a wire unreleased.
# Nothing is written back. The first expectation that does not hold ends
# the session with an error.

source flow/eco_common.tcl

set test_db build/$design_name/6_final.odb
if {[info exists ::env(ECO_TEST_DB)]} {
    set test_db $::env(ECO_TEST_DB)
}
set test_margin $antenna_ratio_margin
if {[info exists ::env(ECO_TEST_MARGIN)]} {
    set test_margin $::env(ECO_TEST_MARGIN)
}
set test_window {750 900 1100 1000}
if {[info exists ::env(ECO_TEST_WINDOW)]} {
    set test_window $::env(ECO_TEST_WINDOW)
}

source flow/libraries.tcl
read_db $test_db
set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::env(REVISION)    eco
set ::clock_tree_built 1
read_sdc $func_sdc

set round_stage eco_test
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The stage routes with the fill taken out, and its snapshot is taken then
remove_fillers
set round_cells [cell_states $block]

proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco_wires_test: FAIL $text"
    }
    puts "eco_wires_test: pass $text"
}

# Runs SCRIPT, which must fail with a message that names every net of NAMES
proc expect_failure {script names text} {
    if {![catch {uplevel 1 $script} message]} {
        error "eco_wires_test: FAIL $text: the check passed"
    }
    foreach name $names {
        if {[string first $name $message] < 0} {
            error "eco_wires_test: FAIL $text: the message does not name $name: $message"
        }
    }
    puts "eco_wires_test: pass $text: $message"
}

# ------------------------------------------------------------------------------
# 1. As read
# ------------------------------------------------------------------------------

expect {[llength [eco_unreleased_nets]] == 0} "no net of two or more pins lacks a wire as read"
check_wired
puts "eco_wires_test: pass check_wired passes as read"

# ------------------------------------------------------------------------------
# 2 and 3. Wires taken off
# ------------------------------------------------------------------------------

set clock_names [eco_clock_names]
set clock_net  NULL
set signal_net NULL
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    if {[dict exists $clock_names [$net getName]]} {
        if {$clock_net eq "NULL"} {
            set clock_net $net
        }
    } elseif {$signal_net eq "NULL"} {
        set signal_net $net
    }
}
expect {$clock_net ne "NULL" && $signal_net ne "NULL"} "the database has a routed clock net and a routed signal net"
set taken [lsort [list [$clock_net getName] [$signal_net getName]]]
foreach net [list $clock_net $signal_net] {
    odb::dbWire_destroy [$net getWire]
}
expect {[lsort [eco_unreleased_nets]] eq $taken} "eco_unreleased_nets lists the two nets taken off: [eco_unreleased_nets]"
expect_failure {check_wired} $taken "check_wired fails on nets without wires"
expect {[eco_release_unreleased "with two wires taken off"] == 2} "eco_release_unreleased releases the two nets"
expect {[dict exists $eco_rerouted_nets [lindex $taken 0]] && [dict exists $eco_rerouted_nets [lindex $taken 1]]} \
    "the two nets are among the nets routed again"
expect {[llength [eco_unreleased_nets]] == 0} "no net lacks a wire unreleased once they are released"
expect_failure {check_wired} $taken "check_wired still fails on released nets without wires"

# ------------------------------------------------------------------------------
# 4. Diode round
# ------------------------------------------------------------------------------

# The window's cells leave the snapshot, so that lock_unchanged leaves them
# free to move, as it leaves an ECO's changed cells
set window [lmap value $test_window {expr {round($value * $dbu)}}]
lassign $window x0 y0 x1 y1
set freed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isCore] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        dict unset round_cells [$inst getName]
        incr freed
    }
}
puts "eco_wires_test: cells free to move in the window $test_window um $freed"

set antenna_ratio_margin $test_margin
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}
set release [eco_diode_round $clock_names]

set unwired {}
set missed  {}
dict for {name flag} $wired_before {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unwired $name
        if {![dict exists $release $name]} {
            lappend missed $name
        }
    }
}
puts "eco_wires_test: nets that the diode round took the wires off [llength $unwired]"
expect {[llength $unwired] > 0} "the diode round took wires off, so the case is exercised"
expect {[llength $missed] == 0} "every net that lost its wire is returned by the diode round (missed: [lrange $missed 0 9])"
expect {[llength [eco_unreleased_nets]] >= [llength $unwired]} "before its release, those nets lack wires unreleased"
eco_release $release
expect {[llength [eco_unreleased_nets]] == 0} "after the diode round's release, no net lacks a wire unreleased"
puts "eco_wires_test: all expectations hold"
