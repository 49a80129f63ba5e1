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
#   - the nets of the router's markers lose their wires.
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
        set marker_rpt $report_dir/6_eco_check_drc.rpt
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

if {![file exists $routed_db]} {
    error "$fix_stage: $routed_db is missing; the stage before writes it"
}

# A route session of the ECO stage reports the markers of the nets that it
# routed, and no marker between nets that it held: the last session of run
# eco-9 reported 3, while the router's check of its database found 54 in
# the central band alone. The ECO revision's markers therefore come from
# that check of the whole database, in a session of its own. The base's
# repair round routes every net, so its report is whole.
if {$fix_revision eq "eco"} {
    set check_log ${report_dir}/6_eco_check_drc.log
    if {[catch {exec env DRC_DB=$routed_db DRC_REPORT=$marker_rpt \
            openroad -no_init -exit -threads $threads flow/eco_drc.tcl >& $check_log} message]} {
        error "$fix_stage: the router's check of $routed_db failed ($message), see $check_log"
    }
    puts [exec grep {^report:} $check_log]
}
if {![file exists $marker_rpt]} {
    error "$fix_stage: $marker_rpt is missing; the stage before writes it"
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
# names. A net over the reserve whose driver is a frozen register gets a
# buffer at the register, which takes the net's loads: in run eco-9 two
# configuration registers drove their routed nets at 0.94 and 0.89 ns, each
# with a hold buffer among its loads. A pin over the reserve with no driver
# is an error. The ECO revision keeps 5% of its
# 0.9 ns in reserve. The base's repair round keeps its own reserve before
# it routes, and its route leaves pins between 95% and 100% of 1.2 ns that
# no size can serve (route-10: 1.18 ns on the output of an a21oi_4, the
# family's largest), so its fix stage takes only pins over the limit.
set eco_fix_slew_reserve [expr {$fix_revision eq "base" ? 1.0 : 0.95}]

set eco_fix_buffer     sky130_fd_sc_hd__buf_8
set buffered           [dict create]
set buffered_registers [dict create]

proc slow_drivers {report} {
    global block eco_fix_slew_reserve fix_stage eco_fix_buffer buffered buffered_now buffered_registers
    set buffered_now [dict create]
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
        set sta_net [get_nets -of_objects [get_pins $pin]]
        set net     [sta::sta_to_db_net $sta_net]
        set driver  ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "$fix_stage: $pin is over the reserve and its net [$net getName] has no driver"
        }

        # A buffered register's pins keep the reduced wire of the net before
        # the buffer in the timer, so they are judged after routing. The
        # loads of a buffer added in this call are judged in the next.
        if {[dict exists $buffered_now [$driver getName]] || [dict exists $buffered_registers [$driver getName]]} {
            continue
        }
        if {![sizable $driver]} {
            set box [$driver getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            # The register keeps its flag against sizing, which also refuses a
            # buffer after it (RSZ-3003)
            set flagged [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $eco_fix_buffer -net $sta_net \
                -location [list $x $y] -buffer_name ${fix_stage}_buffer -net_name ${fix_stage}_net]]
            $driver setDoNotTouch $flagged
            dict set buffered [$buffer getName] [$net getName]
            dict set buffered_now [$buffer getName] 1
            dict set buffered_now [$driver getName] 1
            dict set buffered_registers [$driver getName] 1
            puts "report: $fix_stage slew $pin: [$net getName] buffered by [$buffer getName] ($eco_fix_buffer) at [$driver getName]"
            continue
        }
        dict set drivers [$driver getName] $pin
    }
    close $channel
    return $drivers
}

# Each driver takes the next size up until its net is within the reserve
set resized [dict create]
set slew_rounds 0
while {[dict size [set drivers [slow_drivers ${fix_prefix}_slew$slew_rounds.rpt]]] > 0 || [dict size $buffered_now] > 0} {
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
puts "report: $fix_stage drivers sized for slew [dict size $resized] in $slew_rounds rounds, nets buffered [dict size $buffered]"
dict for {name net} $buffered {
    dict set cells_before $name [[[$block findInst $name] getMaster] getName]
    dict set resized $name 1
}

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

# The nets named by the route's markers are routed again, and so is every
# signal net with a wire or via within 3 um of a marker and every clock net
# with a pin there. The
# route of run eco-9 left 80 of its markers after pass 15 in one 50 um
# square, most of them at the pins of scan flops whose nets it had
# released, beside held clock wires that no marker named. At the worst
# spot the held wire of clknet_leaf_167_clk_core_regs runs on met1 and met2
# between the clock pin and the D pin of u_raymodel.error_x[4]'s flop, next
# to the diode of the flop's SCD net. The frozen check compares the clock
# tree's cells and sinks, not its wires. Clock nets that only pass a
# marker keep their wires, since they feed many more sinks.
set marker_spacing 3.0

set clock_names [eco_clock_names]
set dbu         [$block getDbUnitsPerMicron]
set bloat       [expr {round($marker_spacing * $dbu)}]
set bin_size    [expr {10 * $dbu}]
set bins        [dict create]
set marker_nets [dict create]
set markers     0
set netless     {}
set channel [open $marker_rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr markers
        set names [regexp -all -inline {net:\S+} $sources]
        if {[llength $names] == 0} {
            lappend netless [string trim $sources]
        }
        foreach source $names {
            # The report writes the database's name, escapes included
            set name [string range $source 4 end]
            if {[$block findNet $name] eq "NULL"} {
                error "$fix_stage: marker net $name is not in the database"
            }
            dict set marker_nets $name 1
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set box [list [expr {round($x0 * $dbu) - $bloat}] [expr {round($y0 * $dbu) - $bloat}] \
            [expr {round($x1 * $dbu) + $bloat}] [expr {round($y1 * $dbu) + $bloat}]]
        for {set x [expr {[lindex $box 0] / $bin_size}]} {$x <= [lindex $box 2] / $bin_size} {incr x} {
            for {set y [expr {[lindex $box 1] / $bin_size}]} {$y <= [lindex $box 3] / $bin_size} {incr y} {
                dict lappend bins $x,$y $box
            }
        }
    }
}
close $channel
puts "report: $fix_stage router markers $markers, nets named by them [dict size $marker_nets]: [dict keys $marker_nets]"

# Nets near the markers
set near_nets [dict create]
set iterator  [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set item      [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    if {[dict size $bins] == 0 || [$net isSpecial] || $wire eq "NULL" || [dict exists $marker_nets $name]} {
        continue
    }
    set boxes {}
    if {[dict exists $clock_names $name]} {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set near 0
    foreach shape_box $boxes {
        lassign $shape_box x0 y0 x1 y1
        for {set x [expr {$x0 / $bin_size}]} {!$near && $x <= $x1 / $bin_size} {incr x} {
            for {set y [expr {$y0 / $bin_size}]} {!$near && $y <= $y1 / $bin_size} {incr y} {
                if {![dict exists $bins $x,$y]} {
                    continue
                }
                foreach box [dict get $bins $x,$y] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            break
        }
    }
    if {$near} {
        dict set near_nets $name 1
    }
}
set clock_markers {}
dict for {name flag} [dict merge $marker_nets $near_nets] {
    if {[dict exists $clock_names $name]} {
        lappend clock_markers $name
    }
}
set marker_nets [dict merge $marker_nets $near_nets]
puts "report: $fix_stage nets within $marker_spacing um of a marker [dict size $near_nets]"
puts "report: $fix_stage clock nets among the markers' nets [llength $clock_markers]: $clock_markers"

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
eco_release_diode_nets
round_restore_guides
write_db $eco_dir/6_${fix_stage}_groute.odb

# The route session routes the nets without wires over the kept ones
set step_start [clock seconds]
eco_route $eco_dir/6_${fix_stage}_groute.odb $fixed_db [dict keys $clock_names] \
    $fix_prefix $eco_dir/6_${fix_stage}_maze.log
puts [format "report: $fix_stage detailed route, antennas and fill took %d s" [expr {[clock seconds] - $step_start}]]
