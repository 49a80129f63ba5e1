# ------------------------------------------------------------------------------
# eco_census.tcl    Nets and hold endpoints that the ECO limits catch
# ------------------------------------------------------------------------------

# Counts, on a final database and sign-off's parasitics of each corner, the
# nets whose transition exceeds the ECO revision's limits (0.9 ns, and the
# SRAM view's 0.5 ns on the macro inputs that have no limit of their own) and
# the hold endpoints with less than the ECO's extra 20 ps of slack, with the
# region and the place of each, and gives the worst slew of the SRAM inputs
# held to 0.5 ns. CENSUS_PARASITICS names a folder of per-corner SPEF files,
# by default the last sign-off run's.
#
#   CENSUS_DB=DB [CENSUS_PARASITICS=FOLDER] openroad -exit scripts/eco_census.tcl

source flow/settings.tcl

set modes   {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

if {![info exists ::env(CENSUS_PARASITICS)]} {
    set ::env(CENSUS_PARASITICS) build/signoff/$design_name/parasitics
}
if {![info exists ::env(CENSUS_DB)] || ![file exists $::env(CENSUS_DB)]} {
    error "eco_census: CENSUS_DB names no file"
}
foreach corner $corners {
    if {![file exists $::env(CENSUS_PARASITICS)/$corner.spef]} {
        error "eco_census: $::env(CENSUS_PARASITICS) holds no $corner.spef"
    }
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# With several corners in one session a generated or propagated clock can mix
# their latencies, so each mode and corner is timed in a session of its own,
# as sign-off times it
if {![info exists ::env(CENSUS_CORNER)]} {
    foreach mode $modes {
        foreach corner $corners {
            set ::env(CENSUS_MODE)   $mode
            set ::env(CENSUS_CORNER) $corner
            exec openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
        }
    }
    exit
}

set mode   $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_db   $::env(CENSUS_DB)
read_spef $::env(CENSUS_PARASITICS)/$corner.spef

# Each mode as sign-off reads it, with its case analysis on the test controls
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slew_limit_ns  0.9
set hold_limit_ns  0.02
set listed         10

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The synthesized netlist is flat, so a pin is placed by its cell's location:
# the north or south macro row, or the band between them, in columns of
# 500 um from the west edge
set band_ly 0.0
set band_uy Inf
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
}
set column_um 500

proc location_of {pin_name} {
    global block dbu
    if {[string first / $pin_name] < 0} {
        return {}
    }
    set inst_name [lindex [split $pin_name /] 0]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco_census: no cell $inst_name"
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc region_of {pin_name} {
    global band_ly band_uy column_um
    set location [location_of $pin_name]
    if {$location eq {}} {
        return "ports"
    }
    lassign $location x y
    set row [expr {$y >= $band_uy ? "north row" : ($y < $band_ly ? "south row" : "band")}]
    set column [expr {int($x / $column_um)}]
    return [format "%s x %d-%d" $row [expr {$column * $column_um}] [expr {($column + 1) * $column_um}]]
}

proc place_of {pin_name} {
    set location [location_of $pin_name]
    if {$location eq {}} {
        return "(port)"
    }
    return [format "(%.0f, %.0f)" {*}$location]
}

# ------------------------------------------------------------------------------
# Transition
# ------------------------------------------------------------------------------

# The timer lists every pin over a limit; the census lowers the design's limit
# to the ECO's and counts the nets of those pins. The view's own pin limits
# stay, so an SRAM input over 0.5 ns is counted too.
set_max_transition $slew_limit_ns [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]

set slew_nets [dict create]
set parsed 0
foreach line [split $slew_report \n] {
    # pin, limit, slew, slack, (VIOLATED)
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        continue
    }
    incr parsed
    # A port's net carries the port's name
    if {[string first / $pin] < 0} {
        set net $pin
    } else {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    if {![dict exists $slew_nets $net] || [dict get $slew_nets $net] < $slew} {
        dict set slew_nets $net $slew
        dict set slew_pins $net $pin
    }
}
if {[regexp {VIOLATED} $slew_report] && $parsed == 0} {
    error "eco_census: the transition report has violations that no line parsed"
}

# The SRAM inputs that the specification holds to 0.5 ns in both revisions
# (section 14.3): every input pin of each macro but addr and wmask0, whose
# limit is the design's, counted whether or not it is over
set sram_limit_ns 0.5
set sram_pins     0
set sram_over     0
set sram_worst    0.0
set sram_worst_at "-"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set name  [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}
            || [regexp {^(addr|wmask)} $name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin  [get_pins [$inst getName]/$name]
        set slew [get_property $pin slew_max]
        incr sram_pins
        if {$slew > $sram_limit_ns} {
            incr sram_over
        }
        if {$slew > $sram_worst} {
            set sram_worst    $slew
            set sram_worst_at [get_full_name $pin]
        }
    }
}
if {$sram_pins == 0} {
    error "eco_census: no SRAM input pin found"
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $hold_limit_ns] {
    lappend hold_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "census: %s %s: %d nets over %.1f ns transition or a pin's own limit (%d pins), %d hold endpoints under %.0f ps" \
    $mode $corner [dict size $slew_nets] $slew_limit_ns $parsed [llength $hold_ends] [expr {1000 * $hold_limit_ns}]]

puts [format "census: %s %s: SRAM inputs other than addr and wmask0 over %.1f ns %d of %d, worst %.3f ns at %s" \
    $mode $corner $sram_limit_ns $sram_over $sram_pins $sram_worst $sram_worst_at]

set by_region [dict create]
dict for {net slew} $slew_nets {
    dict incr by_region [region_of [dict get $slew_pins $net]]
}
foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $by_region] {
    puts [format "census:   %s %s transition %-22s %5d nets" $mode $corner $region $count]
}
set shown 0
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $slew_nets] {
    if {[incr shown] > $listed} {
        break
    }
    set pin [dict get $slew_pins $net]
    puts [format "census:   %s %s transition %.3f ns at %s %s" $mode $corner $slew $pin [place_of $pin]]
}

set by_region [dict create]
foreach end $hold_ends {
    dict incr by_region [region_of [lindex $end 0]]
}
foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $by_region] {
    puts [format "census:   %s %s hold %-22s %5d endpoints" $mode $corner $region $count]
}
set shown 0
foreach end [lsort -index 1 -real $hold_ends] {
    if {[incr shown] > $listed} {
        break
    }
    lassign $end pin slack
    puts [format "census:   %s %s hold %+.3f ns at %s %s" $mode $corner $slack $pin [place_of $pin]]
}
