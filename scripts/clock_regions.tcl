# ------------------------------------------------------------------------------
# clock_regions.tcl    Clock insertion delay and skew by region
# ------------------------------------------------------------------------------

# Gives the clock arrival at every register and SRAM clock pin of the
# functional mode, at each corner on a final database and its parasitics, by
# region of the floorplan. With a reference database it also compares every
# sink's arrival at the slow and fast corners, as an ECO revision against its
# base. CLOCKS_PARASITICS names a folder of per-corner SPEF files, or is
# "estimate" for placement estimates on a database before routing, which serve
# for trials only.
#
#   CLOCKS_DB=DB CLOCKS_PARASITICS=FOLDER
#   [CLOCKS_REFERENCE=DB CLOCKS_REFERENCE_PARASITICS=FOLDER] [CLOCKS_OUT=FOLDER]
#   openroad -no_init -exit scripts/clock_regions.tcl

source flow/settings.tcl

set corners         {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set compare_corners {ss_100C_1v60 ff_n40C_1v95}
set clocks          {clk_core clk_link}

if {![info exists ::env(CLOCKS_OUT)]} {
    set ::env(CLOCKS_OUT) build/clock_regions
}
set out_dir $::env(CLOCKS_OUT)

# ------------------------------------------------------------------------------
# Arrivals of one layout at one corner
# ------------------------------------------------------------------------------

if {[info exists ::env(CLOCKS_CORNER)]} {
    set corner     $::env(CLOCKS_CORNER)
    set parasitics $::env(CLOCKS_SESSION_PARASITICS)

    # Libraries, layout and parasitics
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty $views_dir/${master}_TT_1p8V_25C.lib
    }
    read_db $::env(CLOCKS_SESSION_DB)

    # Placement estimates serve only a database that has no routed wires yet
    if {$parasitics eq "estimate"} {
        source flow/wire_rc.tcl
        estimate_parasitics -placement
    } else {
        read_spef $parasitics
    }

    # Functional mode as sign-off reads it
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built  1
    read_sdc constraints/func.sdc

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    # A SPEF of another layout leaves loaded nets without wires, so the
    # session stops on any such net; drivers without loads carry none
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "clock_regions: $corner: the annotation report has no count of partial drivers"
    }
    set unannotated {}
    foreach line [split [string range $report 0 [string first "partially" $report]] \n] {
        if {[regexp {^ (\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "clock_regions: $corner: no cell $inst_name"
            }
            set net [[$inst findITerm $pin_name] getNet]
        } elseif {[regexp {^ (\S+)$} $line -> port_name]} {
            set net [[$block findBTerm $port_name] getNet]
        } else {
            continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unannotated [string trim $line]
        }
    }
    if {[llength $unannotated] + $partial > 0} {
        error "clock_regions: $corner: [llength $unannotated] loaded nets without parasitics and $partial\
            with some loads missing [lrange $unannotated 0 4]"
    }

    # Band between the macro rows, and the east column beyond their end
    set band_ly   0.0
    set band_uy   Inf
    set rows_east 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
        } else {
            set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
        }
        set rows_east [expr {max($rows_east, [$box xMax] / double($dbu))}]
    }
    if {$rows_east == 0.0 || $band_uy == Inf} {
        error "clock_regions: $::env(CLOCKS_SESSION_DB) holds no macro rows"
    }

    # Quarters of the band over the core's width
    set core_lx [expr {[$core xMin] / double($dbu)}]
    set quarter [expr {[$core dx] / double($dbu) / 4.0}]

    # Port registers are those that a port reaches through logic alone, the
    # fanout endpoints of smp_valid, smp_data and cmd_ready and the fanin
    # startpoints of smp_ready, cmd_valid and cmd_data, as the tree stage finds
    # the sample port registers
    source flow/stage.tcl
    set sample_inputs   [lmap port [get_ports {smp_valid smp_data*}] {get_full_name $port}]
    set command_outputs [lmap port [get_ports {cmd_valid cmd_data*}] {get_full_name $port}]
    set port_region [dict create]
    foreach name [port_registers $sample_inputs smp_ready] {
        dict set port_region $name "west port"
    }
    foreach name [port_registers cmd_ready $command_outputs] {
        dict set port_region $name "east port"
    }

    set file [open $::env(CLOCKS_ARRIVALS) w]
    puts $file "sink,clock,region,x_um,y_um,arrival_ns"
    foreach clock $clocks {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set inst  [$iterm getInst]
            lassign [$iterm getAvgXY] found x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]

            # Each arrival lies midway between the early and late arrival of
            # the rising edge, as sign-off takes it for the mean
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            foreach time [list $early $late] {
                if {![string is double -strict $time] || abs($time) > 1.0e6} {
                    error "clock_regions: $corner: no $clock arrival at [get_full_name $pin]"
                }
            }
            set arrival [expr {($early + $late) / 2.0}]

            # Region of the sink
            if {[[$inst getMaster] isBlock]} {
                set north  [expr {[[$inst getBBox] yMin] / double($dbu) >= $band_uy}]
                set region [expr {$north ? "north row SRAM pins" : "south row SRAM pins"}]
            } elseif {[dict exists $port_region [$inst getName]]} {
                set region [dict get $port_region [$inst getName]]
            } elseif {($y >= $band_ly && $y < $band_uy) || $x >= $rows_east} {
                set part   [expr {min(3, max(0, int(($x - $core_lx) / $quarter)))}]
                set west   [expr {$core_lx + $part * $quarter}]
                set region [format "band %d x %.0f-%.0f" [expr {$part + 1}] $west [expr {$west + $quarter}]]
            } else {
                set region [expr {$y >= $band_uy ? "north row registers" : "south row registers"}]
            }
            puts $file [format "%s,%s,%s,%.1f,%.1f,%.6f" [get_full_name $pin] $clock $region $x $y $arrival]

            if {![[$inst getMaster] isBlock]} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        if {$count == 0} {
            error "clock_regions: $corner: $clock reaches no register"
        }

        # Mean against the one that the port budgets use
        set mean     [expr {$total / $count}]
        set reported [mean_clock_arrival $clock]
        puts [format "clock_regions: %s %s %s mean over %d registers %.4f ns, sign-off's mean %.4f ns" \
            $::env(CLOCKS_ROLE) $corner $clock $count $mean $reported]
        if {abs($mean - $reported) > 0.0005} {
            error "clock_regions: $corner: $clock mean $mean ns differs from sign-off's $reported ns"
        }
    }
    close $file
    exit
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each layout with its parasitics and the corners it is timed at
proc layout_inputs {role database_variable parasitics_variable needed} {
    if {![info exists ::env($database_variable)] || ![file isfile $::env($database_variable)]} {
        error "clock_regions: $database_variable names no file"
    }
    if {![info exists ::env($parasitics_variable)]} {
        error "clock_regions: $parasitics_variable is not set"
    }
    set folder $::env($parasitics_variable)
    set sessions {}
    foreach corner $needed {
        if {$folder eq "estimate"} {
            set spef estimate
        } else {
            set spef $folder/$corner.spef
            if {![file isfile $spef]} {
                error "clock_regions: $folder holds no $corner.spef"
            }
        }
        lappend sessions [list $role $corner $::env($database_variable) $spef]
    }
    return $sessions
}

set sessions [layout_inputs design CLOCKS_DB CLOCKS_PARASITICS $corners]
set compared [info exists ::env(CLOCKS_REFERENCE)]
if {$compared} {
    lappend sessions {*}[layout_inputs reference CLOCKS_REFERENCE CLOCKS_REFERENCE_PARASITICS $compare_corners]
}

# Placement estimates serve only to try the script on a database before
# routing, so every figure taken from them carries the label
set estimate_label "PLACEMENT ESTIMATE, not sign-off parasitics"
set design_label   [expr {$::env(CLOCKS_PARASITICS) eq "estimate" ? $estimate_label : "extracted parasitics"}]
set compare_label  $design_label
if {$compared && $::env(CLOCKS_REFERENCE_PARASITICS) eq "estimate"} {
    set compare_label $estimate_label
}

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# With several corners in one session a propagated clock can mix their
# latencies, so each corner is timed in a session of its own, three at a time
set started [clock seconds]
set batch   {}
foreach session $sessions {
    lassign $session role corner database parasitics
    set ::env(CLOCKS_ROLE)               $role
    set ::env(CLOCKS_CORNER)             $corner
    set ::env(CLOCKS_SESSION_DB)         $database
    set ::env(CLOCKS_SESSION_PARASITICS) $parasitics
    set ::env(CLOCKS_ARRIVALS)           $out_dir/arrivals_${role}_$corner.csv
    file delete $::env(CLOCKS_ARRIVALS)
    set log $out_dir/session_${role}_$corner.log
    lappend batch [list [open |[list openroad -no_init -exit -threads 4 [info script] >& $log] w] $log]

    if {[llength $batch] < 3 && $session ne [lindex $sessions end]} {
        continue
    }
    set failed {}
    foreach entry $batch {
        lassign $entry channel log
        if {[catch {close $channel}]} {
            lappend failed $log
        }
        set file [open $log]
        foreach line [split [read $file] \n] {
            if {[string match "clock_regions:*" $line] || [string match "Error:*" $line]} {
                puts $line
            }
        }
        close $file
    }
    if {[llength $failed] > 0} {
        error "clock_regions: [llength $failed] sessions failed, see [join $failed {, }]"
    }
    set batch {}
}
set minutes [expr {([clock seconds] - $started) / 60.0}]
puts [format "clock_regions: %d sessions in %.1f min" [llength $sessions] $minutes]

# {sink {clock region arrival}} of one session
proc read_arrivals {role corner} {
    global out_dir
    set arrivals [dict create]
    set file [open $out_dir/arrivals_${role}_$corner.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] sink clock region x y arrival
        dict set arrivals $sink [list $clock $region $arrival]
    }
    close $file
    return $arrivals
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Regions in the order of the table; a band quarter carries its x range
set region_order {
    "west port" "band 1 *" "band 2 *" "band 3 *" "band 4 *" "east port"
    "north row registers" "south row registers" "north row SRAM pins" "south row SRAM pins"
}

# Regions that must hold sinks of each clock. The link domain stands in the
# east column, which lies in the band's last quarter.
set expected {
    clk_core {"west port" "band 1 *" "band 2 *" "band 3 *" "band 4 *"
              "north row SRAM pins" "south row SRAM pins"}
    clk_link {"east port" "band 4 *"}
}

# Sinks, least, mean and most arrival, and skew
proc statistics {arrivals} {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most  [tcl::mathfunc::max {*}$arrivals]
    return [list [llength $arrivals] $least [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        $most [expr {$most - $least}]]
}

set rst_file [open $out_dir/clock_regions.rst w]
foreach corner $corners {
    set by_region [dict create]
    set registers [dict create]
    dict for {sink entry} [read_arrivals design $corner] {
        lassign $entry clock region arrival
        dict lappend by_region $clock,$region $arrival
        if {![string match "*SRAM*" $region]} {
            dict lappend registers $clock $arrival
        }
    }

    set rows {}
    foreach clock $clocks {
        if {![dict exists $registers $clock]} {
            error "clock_regions: $corner: $clock has no arrivals"
        }
        foreach pattern $region_order {
            set keys [dict keys $by_region $clock,$pattern]
            if {[llength $keys] == 0} {
                if {$pattern in [dict get $expected $clock]} {
                    error "clock_regions: $corner: no $clock sinks in region $pattern"
                }
                continue
            }
            set key [lindex $keys 0]
            lappend rows [list $clock [lindex [split $key ,] 1] {*}[statistics [dict get $by_region $key]]]
        }
        lappend rows [list $clock "all registers" {*}[statistics [dict get $registers $clock]]]
    }

    # Plain CSV
    set csv [open $out_dir/clock_regions_$corner.csv w]
    puts $csv "clock,region,sinks,min_ns,mean_ns,max_ns,skew_ns"
    foreach row $rows {
        puts $csv [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f" {*}$row]
    }
    close $csv

    # List table as the documents set them
    set lines [list \
        "Clock arrival by region in mode func at $corner, from $design_label." \
        "" \
        ".. list-table::" \
        "   :header-rows: 1" \
        "   :widths: 14 26 12 12 12 12 12" \
        "" \
        "   * - Clock" \
        "     - Region" \
        "     - Sinks" \
        "     - Min, ns" \
        "     - Mean, ns" \
        "     - Max, ns" \
        "     - Skew, ns"]
    foreach row $rows {
        lassign $row clock region count least mean most skew
        lappend lines "   * - ``$clock``" "     - $region" "     - $count"
        foreach value [list $least $mean $most $skew] {
            lappend lines [format "     - %.3f" $value]
        }
    }
    lappend lines ""
    puts [join $lines \n]
    puts $rst_file [join $lines \n]
}
close $rst_file

# ------------------------------------------------------------------------------
# Comparison with the reference
# ------------------------------------------------------------------------------

if {!$compared} {
    exit
}

set listed 10
foreach corner $compare_corners {
    set design    [read_arrivals design $corner]
    set reference [read_arrivals reference $corner]

    set only_design    [lmap sink [dict keys $design] {
        expr {[dict exists $reference $sink] ? [continue] : $sink}
    }]
    set only_reference [lmap sink [dict keys $reference] {
        expr {[dict exists $design $sink] ? [continue] : $sink}
    }]

    # Differences by sink
    set csv [open $out_dir/compare_$corner.csv w]
    puts $csv "sink,clock,design_ns,reference_ns,difference_ps"
    set count      0
    set macro_pins 0
    set worst      0.0
    set worst_at   {}
    set over       [dict create 1 0 5 0 10 0]
    dict for {sink entry} $design {
        if {![dict exists $reference $sink]} {
            continue
        }
        set arrival [lindex $entry 2]
        set before  [lindex [dict get $reference $sink] 2]
        set difference [expr {1000.0 * ($arrival - $before)}]
        puts $csv [format "%s,%s,%.6f,%.6f,%.3f" $sink [lindex $entry 0] $arrival $before $difference]
        incr count
        if {[string match "*SRAM*" [lindex $entry 1]]} {
            incr macro_pins
        }
        if {abs($difference) > abs($worst) || $worst_at eq {}} {
            set worst    $difference
            set worst_at $sink
        }
        foreach limit {1 5 10} {
            if {abs($difference) > $limit} {
                dict incr over $limit
            }
        }
    }
    close $csv
    if {$count == 0} {
        error "clock_regions: $corner: no sink of the design is in the reference"
    }

    puts [format "clock_regions: compare %s: %d registers and %d SRAM clock pins compared (%s)" \
        $corner [expr {$count - $macro_pins}] $macro_pins $compare_label]
    puts [format "clock_regions: compare %s: %d sinks only in the design, %d only in the reference" \
        $corner [llength $only_design] [llength $only_reference]]
    puts [format "clock_regions: compare %s: largest difference %+.2f ps at %s" $corner $worst $worst_at]
    puts [format "clock_regions: compare %s: %d over 1 ps, %d over 5 ps, %d over 10 ps" \
        $corner [dict get $over 1] [dict get $over 5] [dict get $over 10]]
    foreach sink [lrange $only_design 0 [expr {$listed - 1}]] {
        puts "clock_regions: compare $corner: only in the design $sink"
    }
    foreach sink [lrange $only_reference 0 [expr {$listed - 1}]] {
        puts "clock_regions: compare $corner: only in the reference $sink"
    }
}
