# ------------------------------------------------------------------------------
# eco_hold.tcl    Routed nets held unchanged through a detailed route
# ------------------------------------------------------------------------------

# A held net is a special net whose special wires copy its routed wire, so
# that detailed_route neither rips it up nor needs access points on its pins.
# Its own wire is detached meanwhile and known only to this session: restore
# the nets before the database is written.

# Hold before the session's first detailed_route, and route once. The router
# keeps its own copy of the nets between routes of a session and misses a
# net turning special or back: a second route wired a held net.
set ::hold_used 0

# Boxes of shape NONE are read by the router as paths extended by half their
# width at both ends, which put a false met1 spacing marker against a held
# clock wire and kept the route going to its last pass. Boxes of any other
# shape are read as drawn.
set ::hold_shape_type COREWIRE

# Wire opcodes, in the order of their codes
set ::hold_opcodes {
    path short junction rule x y colinear via tech_via iterm bterm
    operand property virtual_wire rect nop color via_color
}
set ::hold_opcode_mask 0x1f
set ::hold_flag_high   0x80

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

# Shapes of a routed wire, in the order of its encoding, as
# {LAYER XMIN YMIN XMAX YMAX} for wires and patches and {VIA X Y} for vias
# placed at X Y. Walks the encoding as odb's shape iterator does, which Tcl
# lacks; each segment's box comes from dbWire getShape.
proc wire_shapes {wire} {
    set block    [$wire getBlock]
    set tech     [[$block getDb] getTech]
    set length   [$wire length]
    set shapes   {}
    set points   0
    set x        0
    set y        0
    set extended 0
    set layer    NULL
    set index    0
    while {$index < $length} {
        set start  $index
        set opcode [$wire getOpcode $index]
        set value  [$wire getData $index]
        set kind   [lindex $::hold_opcodes [expr {$opcode & $::hold_opcode_mask}]]
        incr index
        switch $kind {
            path - short - virtual_wire {
                set layer  [odb::dbTechLayer_getTechLayer $tech $value]
                set points 0
            }
            junction {
                lassign [junction_point $wire $value] x y layer
                set extended 0
                set points   0
            }
            x {
                set x $value
                if {$points == 0} {
                    set opcode [$wire getOpcode $index]
                    set y      [$wire getData $index]
                    incr index
                }
                set has_extension [expr {($opcode & $::hold_flag_high) != 0}]
                incr index $has_extension
                if {[incr points] > 1} {
                    lappend shapes [segment_box $wire $start]
                }
                set extended $has_extension
            }
            y {
                set y $value
                incr points
                set has_extension [expr {($opcode & $::hold_flag_high) != 0}]
                incr index $has_extension
                lappend shapes [segment_box $wire $start]
                set extended $has_extension
            }
            colinear {
                incr points
                if {$opcode & $::hold_flag_high} {
                    set extended 1
                } elseif {$extended} {
                    set extended 0
                } elseif {$points > 1} {
                    lappend shapes [segment_box $wire $start]
                }
            }
            via - tech_via {
                set via   [wire_via $block $kind $value]
                set layer [expr {$opcode & $::hold_flag_high ? [$via getTopLayer] : [$via getBottomLayer]}]
                set extended 0
                lappend shapes [list $via $x $y]
            }
            rect {
                set x1 [expr {$x + $value}]
                set y1 [expr {$y + [$wire getData $index]}]
                set x2 [expr {$x + [$wire getData [expr {$index + 1}]]}]
                set y2 [expr {$y + [$wire getData [expr {$index + 2}]]}]
                incr index 3
                lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            }
        }
    }
    return $shapes
}

proc wire_via {block kind id} {
    if {$kind eq "via"} {
        return [odb::dbVia_getVia $block $id]
    }
    return [odb::dbTechVia_getTechVia [[$block getDb] getTech] $id]
}

proc segment_box {wire index} {
    set shape [$wire getShape $index]
    set box   [$shape getBox]
    return [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Point and layer that a junction continues from
proc junction_point {wire index} {
    set block [$wire getBlock]
    set tech  [[$block getDb] getTech]
    set x     ""
    set y     ""
    set layer ""
    while {$x eq "" || $y eq "" || $layer eq ""} {
        set opcode [$wire getOpcode $index]
        set value  [$wire getData $index]
        set kind   [lindex $::hold_opcodes [expr {$opcode & $::hold_opcode_mask}]]
        switch $kind {
            path - short {
                if {$layer eq ""} {
                    set layer [odb::dbTechLayer_getTechLayer $tech $value]
                }
            }
            junction {
                set index $value
                continue
            }
            x {
                if {$x eq ""} {
                    set x $value
                }
            }
            y {
                if {$y eq ""} {
                    set y $value
                }
            }
            via - tech_via {
                if {$layer eq ""} {
                    set via   [wire_via $block $kind $value]
                    set layer [expr {$opcode & $::hold_flag_high ? [$via getTopLayer] : [$via getBottomLayer]}]
                }
            }
        }
        incr index -1
    }
    return [list $x $y $layer]
}

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

proc net_guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc restore_net_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1 congested jumper term
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        set created [odb::dbGuide_create $net $layer $via $rect $congested]
        $created setIsJumper $jumper
        $created setIsConnectedToTerm $term
    }
    if {[lsort [net_guide_list $net]] ne [lsort $guides]} {
        error "eco_hold: the global route of [$net getName] did not come back as it was"
    }
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Returns the record that restore_held_nets needs: one entry a net, with the
# detached wire, its shapes and its global route.
proc hold_nets {names} {
    if {$::hold_used} {
        error "eco_hold: nets were held once in this session already"
    }
    set ::hold_used 1
    set block [ord::get_db_block]
    set start [clock milliseconds]
    set held  {}
    set boxes 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_hold: no net $name"
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [llength [$net getSWires]] > 0} {
            error "eco_hold: $name is special or has no routed wire"
        }

        # Special copy
        set shapes [wire_shapes $wire]
        set swire  [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $swire {*}$shape $::hold_shape_type
        }
        incr boxes [llength $shapes]

        # The router's write-back destroys every regular wire that is not
        # FIXED, special nets' too, so the wire leaves the net for the route
        $wire detach
        $net setSpecial

        # Guides of a special net stop the router (DRT-0218)
        set guides [net_guide_list $net]
        $net clearGuides

        # Preferred access points left on a special net's pins stop the
        # router's write-back (DRT-0300). pin_access computes them again.
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }

        lappend held [list $net $wire $shapes $guides]
    }
    puts [format "report: eco_hold held %d nets as %d special boxes in %.1f s" \
        [llength $held] $boxes [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $held
}

# ------------------------------------------------------------------------------
# Restore
# ------------------------------------------------------------------------------

proc restore_held_nets {held} {
    set start [clock milliseconds]
    foreach entry $held {
        lassign $entry net wire shapes guides
        set name [$net getName]
        if {[$net getWire] ne "NULL"} {
            error "eco_hold: the router wired held net $name"
        }

        # Ordinary net again
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
        if {[wire_shapes $wire] ne $shapes} {
            error "eco_hold: the wire of $name did not come back as it was"
        }
        restore_net_guides $net $guides
    }
    puts [format "report: eco_hold restored %d nets in %.1f s" \
        [llength $held] [expr {([clock milliseconds] - $start) / 1000.0}]]
}
