# ------------------------------------------------------------------------------
# eco_fix.tcl    Last misses of a revision, fixed in place after routing
# ------------------------------------------------------------------------------

# The ECO stage's route leaves a few misses that no estimate before routing
# foresees: run eco-3 ended with 4 pins over 0.9 ns, one array path at
# -0.003 ns at ss and one met2 short between two nets. This stage reads the
# routed database and its router's marker report, extracts it at every
# corner, and fixes each miss where it is:
#   - the driver of each net over the slew reserve is sized up,
#   - setup under its margin is repaired by sizing alone,
#   - the signal nets of the router's markers lose their wires.
# Only the resized cells move, and only the nets on their pins and the nets
# of the markers are routed again, over the kept wires of the rest.

# The base revision's chain runs the same stage on its repair round's
# result, with the base's constraints (FIX_REVISION=base), in a folder of
# its own (ECO_BUILD_DIR) and with its databases and marker report named by
# FIX_INPUT_DB, FIX_OUTPUT_DB and FIX_MARKERS. The defaults are the ECO
# revision's.

source flow/eco_common.tcl

set fix_revision eco
if {[info exists ::env(FIX_REVISION)]} {
    set fix_revision $::env(FIX_REVISION)
}
switch -- $fix_revision {
    eco {
        set fix_stage  eco_fix
        set routed_db  $eco_dir/6_eco_routed.odb
        set fixed_db   $eco_dir/6_eco_fixed.odb
        set marker_rpt $report_dir/6_eco_drc.rpt
    }
    base {
        set fix_stage fix
        foreach name {FIX_INPUT_DB FIX_OUTPUT_DB FIX_MARKERS} {
            if {![info exists ::env($name)]} {
                error "fix: $name is not set"
            }
        }
        set routed_db  $::env(FIX_INPUT_DB)
        set fixed_db   $::env(FIX_OUTPUT_DB)
        set marker_rpt $::env(FIX_MARKERS)
    }
    default {
        error "fix: FIX_REVISION is base or eco, not $fix_revision"
    }
}
set eco_revision $fix_revision
set fix_prefix   $report_dir/6_$fix_stage

foreach file [list $routed_db $marker_rpt] {
    if {![file exists $file]} {
        error "$fix_stage: $file is missing; the stage before writes it"
    }
}

eco_open $routed_db $eco_dir/fix_in

corner_report ${fix_stage}_before

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# What the stage may change
# ------------------------------------------------------------------------------

# Clock nets and the cells on them keep their masters, and so do registers,
# clock gates and macros, whose families are barred: only combinational
# cells off the clock tree are sized. The flags come off before the
# antenna repair, which stops at a flagged net (ODB-0373).
set clock_nets [sta::find_all_clk_nets]
set held_cells [dict create]
foreach net $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        dict set held_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
dict for {name inst} $held_cells {
    $inst setDoNotTouch 1
}
set held_masters {}
foreach register [all_registers -cells] {
    set master [[sta::sta_to_db_inst $register] getMaster]
    if {![$master isBlock]} {
        lappend held_masters [regsub {_[0-9]+$} [$master getName] {_*}]
    }
}
set held_masters [lsort -unique $held_masters]
set_dont_use $held_masters

proc release_held {} {
    global clock_nets held_cells
    foreach net $clock_nets {
        $net setDoNotTouch 0
    }
    dict for {name inst} $held_cells {
        $inst setDoNotTouch 0
    }
}

proc sizable {inst} {
    global held_masters
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return 0
    }
    foreach pattern $held_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Sizes of the family of MASTER that the flow may use, smallest first
proc larger_sizes {master} {
    global dont_use
    set family [regsub {_[0-9]+$} $master {}]
    set size   [regsub {^.*_} $master {}]
    set sizes  {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_property $cell name]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> candidate] || $candidate <= $size} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend sizes [list $candidate $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# The round's snapshot is the routed database: fill comes off, and the
# incremental global route starts
round_begin $fix_stage

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Transition
# ------------------------------------------------------------------------------

# Drivers of the pins over the reserve at any corner, as a dict of cell
# names; a pin over the reserve with no sizable driver is an error, since
# this stage has no other fix for it. The ECO revision keeps 5% of its
# 0.9 ns in reserve. The base's repair round keeps its own reserve before
# it routes, and its route leaves pins between 95% and 100% of 1.2 ns that
# no size can serve (route-10: 1.18 ns on the output of an a21oi_4, the
# family's largest), so its fix stage takes only pins over the limit.
set eco_fix_slew_reserve [expr {$fix_revision eq "base" ? 1.0 : 0.95}]

proc slow_drivers {report} {
    global block eco_fix_slew_reserve fix_stage
    set_max_transition [expr {$::max_transition * $eco_fix_slew_reserve}] [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $::max_transition [current_design]
    set drivers [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        if {[string first / $pin] < 0} {
            error "$fix_stage: port $pin is over the reserve; this stage sizes cells only"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![sizable $driver]} {
            error "$fix_stage: $pin is over the reserve and its net [$net getName] has no driver that may be sized"
        }
        dict set drivers [$driver getName] $pin
    }
    close $channel
    return $drivers
}

# Each driver takes the next size up until its net is within the reserve
set resized [dict create]
set slew_rounds 0
while {[dict size [set drivers [slow_drivers ${fix_prefix}_slew$slew_rounds.rpt]]] > 0} {
    incr slew_rounds
    if {$slew_rounds > 4} {
        error "$fix_stage: pins still over the reserve after 4 sizing rounds: [dict values $drivers]"
    }
    dict for {name pin} $drivers {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set sizes  [larger_sizes $master]
        if {[llength $sizes] == 0} {
            error "$fix_stage: $name ($master) drives $pin over the reserve and has no larger size"
        }
        replace_cell $name [lindex $sizes 0]
        dict set resized $name 1
        puts "report: $fix_stage slew $pin: $name $master -> [lindex $sizes 0]"
    }
}
puts "report: $fix_stage drivers sized for slew [dict size $resized] in $slew_rounds rounds"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Sizing only, on the extracted wires: no buffer, so no net is priced
# without its wires
set eco_fix_setup_margin 0.02

if {[worst_slack -max] < $eco_fix_setup_margin} {
    repair_timing -setup -setup_margin $eco_fix_setup_margin -sequence sizeup \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}
set setup_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "$fix_stage: the setup repair added $name"
    }
    if {[dict get $cells_before $name] ne [[$inst getMaster] getName] && ![dict exists $resized $name]} {
        dict set resized $name 1
        incr setup_resized
    }
}
puts "report: $fix_stage cells sized for setup $setup_resized"

corner_report ${fix_stage}_sized

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# The nets named by the route's markers are routed again. A marker between
# a clock net and a signal net takes the signal net only; a marker that
# names only clock nets takes them, as the route's marker rounds do, since
# the frozen check compares the tree's cells and sinks, not its wires.
set clock_names [eco_clock_names]
set marker_nets [dict create]
set markers 0
set netless {}
set clock_markers {}
set channel [open $marker_rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    incr markers
    set signal {}
    set clock  {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
        # The report writes the database's name, escapes included
        set name [string range $source 4 end]
        if {[$block findNet $name] eq "NULL"} {
            error "$fix_stage: marker net $name is not in the database"
        }
        if {[dict exists $clock_names $name]} {
            lappend clock $name
        } else {
            lappend signal $name
        }
    }
    if {[llength $signal] + [llength $clock] == 0} {
        lappend netless [string trim $sources]
    }
    if {[llength $signal] == 0 && [llength $clock] > 0} {
        set signal $clock
        lappend clock_markers $clock
    }
    foreach name $signal {
        dict set marker_nets $name 1
    }
}
close $channel
puts "report: $fix_stage router markers that name only clock nets [llength $clock_markers]: $clock_markers"
puts "report: $fix_stage router markers $markers, nets routed again for them [dict size $marker_nets]: [dict keys $marker_nets]"

# A marker that names no net (a wire against an obstruction) is beyond this
# stage: it is counted here and stays for the route and sign-off to report
puts "report: $fix_stage router markers that name no net, left as they are [llength $netless]: $netless"

# ------------------------------------------------------------------------------
# Placement and routing of what changed
# ------------------------------------------------------------------------------

if {[dict size $resized] == 0 && [dict size $marker_nets] == 0} {
    puts "report: $fix_stage nothing to fix, the routed database is kept"
    file copy -force $routed_db $fixed_db
    exit 0
}

release_held

# Only the resized cells move; the nets on their pins lose their wires and
# get new global routes
round_place
eco_reroute $clock_names ${fix_prefix}_congestion.rpt

# The markers' nets lose their wires and keep their global routes
eco_release $marker_nets

round_antennas_before_route
eco_release_diode_nets $clock_names
round_restore_guides
write_db $eco_dir/6_${fix_stage}_groute.odb

# The route session routes the nets without wires over the kept ones
set step_start [clock seconds]
eco_route $eco_dir/6_${fix_stage}_groute.odb $fixed_db [dict keys $clock_names] \
    $fix_prefix $eco_dir/6_${fix_stage}_maze.log
puts [format "report: $fix_stage detailed route, antennas and fill took %d s" [expr {[clock seconds] - $step_start}]]
