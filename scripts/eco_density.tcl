# ------------------------------------------------------------------------------
# eco_density.tcl    Cell area, pins and ECO changes in squares of a layout
# ------------------------------------------------------------------------------

# Reads a database and, optionally, the base's final database that an ECO
# started from, and gives for each square of DENSITY_SQUARE um (default 50)
# inside DENSITY_WINDOW (x0 y0 x1 y1 in um, default the whole core) the
# share of its row area under standard cells, its signal pins per 100 um2,
# and, with a reference, the cells in it that the reference does not have
# and those whose master differs, with the reference's own figures there. The DENSITY_LIST squares
# of highest cell area are listed (default 20). Fill and decap cells
# (spacers) are left out, so a filled database reads as one without fill.
#
#   DENSITY_DB=DB [DENSITY_REFERENCE=DB] [DENSITY_WINDOW="x0 y0 x1 y1"]
#   [DENSITY_SQUARE=UM] [DENSITY_LIST=N] openroad -no_init -exit scripts/eco_density.tcl

foreach name {DENSITY_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "eco_density: $name names no file"
    }
}
set square_um [expr {[info exists ::env(DENSITY_SQUARE)] ? $::env(DENSITY_SQUARE) : 50}]
set listed    [expr {[info exists ::env(DENSITY_LIST)] ? $::env(DENSITY_LIST) : 20}]

# Cell area, pins and masters of each square of one block, as a dict keyed
# by the square's lower-left corner in um; each value holds area (um2),
# pins and a dict of cell name to master name
proc squares_of {block square_um window} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $window x0 y0 x1 y1
    set squares [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
            continue
        }
        set key [list [expr {int(floor($cx / $square_um)) * $square_um}] \
                      [expr {int(floor($cy / $square_um)) * $square_um}]]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set cell_pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                incr cell_pins
            }
        }
        if {![dict exists $squares $key]} {
            dict set squares $key [dict create area 0.0 pins 0 cells [dict create]]
        }
        dict set squares $key area [expr {[dict get $squares $key area] + $cell_area}]
        dict set squares $key pins [expr {[dict get $squares $key pins] + $cell_pins}]
        dict set squares $key cells [$inst getName] [$master getName]
    }
    return $squares
}

# Row area of each square, from the rows of the block (macros' halos and
# the keep-out hold no row)
proc row_area_of {block square_um window} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $window x0 y0 x1 y1
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [expr {[$box xMin] / double($dbu)}]
        set rx1 [expr {[$box xMax] / double($dbu)}]
        set ry0 [expr {[$box yMin] / double($dbu)}]
        set ry1 [expr {[$box yMax] / double($dbu)}]
        set cy  [expr {($ry0 + $ry1) / 2.0}]
        if {$cy < $y0 || $cy >= $y1} {
            continue
        }
        set sy [expr {int(floor($cy / $square_um)) * $square_um}]
        for {set sx [expr {int(floor(max($rx0, $x0) / $square_um)) * $square_um}]} \
            {$sx < min($rx1, $x1)} {incr sx $square_um} {
            set overlap [expr {min($rx1, $sx + $square_um, $x1) - max($rx0, $sx, $x0)}]
            if {$overlap > 0} {
                dict set rows [list $sx $sy] [expr {([dict exists $rows [list $sx $sy]] \
                    ? [dict get $rows [list $sx $sy]] : 0.0) + $overlap * ($ry1 - $ry0)}]
            }
        }
    }
    return $rows
}

set db    [ord::get_db]
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
if {[info exists ::env(DENSITY_WINDOW)]} {
    set window $::env(DENSITY_WINDOW)
} else {
    set window [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                     [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
if {[llength $window] != 4} {
    error "eco_density: DENSITY_WINDOW needs four figures, got '$window'"
}
set squares [squares_of $block $square_um $window]
set rows    [row_area_of $block $square_um $window]
if {[dict size $squares] == 0 || [dict size $rows] == 0} {
    error "eco_density: no placed cell or row in the window $window"
}

set reference {}
if {[info exists ::env(DENSITY_REFERENCE)]} {
    if {![file exists $::env(DENSITY_REFERENCE)]} {
        error "eco_density: DENSITY_REFERENCE names no file"
    }
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $::env(DENSITY_REFERENCE)
    set reference_block [[$reference_db getChip] getBlock]
    set reference [squares_of $reference_block $square_um $window]
    set reference_masters [dict create]
    foreach inst [$reference_block getInsts] {
        dict set reference_masters [$inst getName] [[$inst getMaster] getName]
    }
}

puts [format "density: %s, squares of %d um in %s, %d squares with rows" \
    $::env(DENSITY_DB) $square_um $window [dict size $rows]]

set table {}
dict for {key row_area} $rows {
    if {$row_area < 0.25 * $square_um * $square_um || ![dict exists $squares $key]} {
        continue
    }
    set here [dict get $squares $key]
    set util [expr {100.0 * [dict get $here area] / $row_area}]
    lappend table [list $key $util $row_area]
}

set shown 0
foreach entry [lsort -index 1 -real -decreasing $table] {
    if {[incr shown] > $listed} {
        break
    }
    lassign $entry key util row_area
    set here [dict get $squares $key]
    set line [format "density:   x %5d y %5d  cells %5.1f%%  pins %5.1f per 100 um2" \
        {*}$key $util [expr {100.0 * [dict get $here pins] / $row_area}]]
    if {$reference ne {}} {
        set added   0
        set resized 0
        set before  [expr {[dict exists $reference $key] ? [dict get $reference $key] : \
                               [dict create area 0.0 pins 0 cells [dict create]]}]
        dict for {cell master} [dict get $here cells] {
            if {![dict exists $reference_masters $cell]} {
                incr added
            } elseif {[dict get $reference_masters $cell] ne $master} {
                incr resized
            }
        }
        append line [format "  reference cells %5.1f%%  pins %5.1f  added %3d  resized %3d" \
            [expr {100.0 * [dict get $before area] / $row_area}] \
            [expr {100.0 * [dict get $before pins] / $row_area}] $added $resized]
    }
    puts $line
}
