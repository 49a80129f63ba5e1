# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, macro clock pins and timing repair
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

source flow/libraries.tcl
read_db $build_dir/3_scan.odb
read_sdc $func_sdc
source flow/wire_rc.tcl

set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own and balances it
# coarsely against the registers. The clock pins are taken off the net here
# and later join the leaf net of the nearest register of their wrapper, which
# sets their arrival to that of the registers that launch and capture them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

repair_clock_inverters

# The non-default rules of the tree stop later repair (GRT-0183, ODB-0445),
# so the trunk gets its spacing rule at global routing. Clusters of at most
# 12 sinks within 40 um, with levels balanced, cut the mean register arrival
# at the slow corner from 4.84 to 4.28 ns on route-3's placement; the stock
# clusters left level nets with 17 leaf buffers and 0.9 ns of slew.
clock_tree_synthesis \
    -root_buf                     sky130_fd_sc_hd__clkbuf_16 \
    -buf_list                     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size         12 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr                    none

# ------------------------------------------------------------------------------
# Root buffers at the clock pins
# ------------------------------------------------------------------------------

# The tree builder starts at the first branch point, which for clk_core lay
# 1 mm from its pin: the port then drove 0.21 pF and took 0.6 ns at the slow
# corner, with 0.9 ns of slew into the first buffer. Each clock pin now
# drives one root buffer just inside the edge.
foreach clock_port {clk_core clk_link} {
    set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y   [expr {[$box yMin] / double($dbu) - 20.0}]
    insert_buffer \
        -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -net         $clock_port \
        -location    [list $x $y] \
        -buffer_name clkbuf_root_$clock_port \
        -net_name    clknet_root_$clock_port
    set root_input [lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0]
    [[[$root_input getInst] findITerm X] getNet] setSigType CLOCK
    puts "cts: $clock_port pin drives [[$root_input getInst] getName]"
}

# ------------------------------------------------------------------------------
# Registers on inner tree nets
# ------------------------------------------------------------------------------

# The tree builder hangs a few registers straight on level nets that drive
# leaf buffers. Their load and wire gave them up to 283 ps of clock slew at
# the typical corner in run route-3 (limit 150). The registers of each such
# net move to a leaf buffer of their own, of the size of the net's other
# leaf buffers.
proc drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Output pin of a net's driving cell, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

set inner_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set buffer_master NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
            lappend registers $iterm
        } elseif {[drives_net $inst] && [string match *clkbuf* [[$inst getMaster] getName]]} {
            set buffer_master [$inst getMaster]
        }
    }
    if {$buffer_master eq "NULL" || ![llength $registers]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set name   "clkbuf_inner_$inner_leaves"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf   [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    puts "cts: [llength $registers] registers of [$net getName] on $name"
    incr inner_leaves
}

# ------------------------------------------------------------------------------
# Sinks far from their leaf buffer
# ------------------------------------------------------------------------------

# Clusters bound the diameter of a leaf's sinks, not their distance from the
# leaf buffer. In run route-4, 15 clock pins broke the 150 ps slew limit at
# the typical corner: SRAM read registers 450 to 510 um below their leaf
# buffer, the command-port column 380 to 650 um from its clk_link leaf, and
# a lane clock gate 776 um from its leaf. Sinks further than the reach below
# from their driver get a buffer of their own beside them, one for each group
# within the group span. The buffer is fed from the net that feeds the leaf
# buffer, one level up: fed from the leaf net itself, the wire out to it
# stayed on that net, and at the clock-tree stage of run route-7 a clk_link
# leaf whose far buffer stood 1 mm away gave its seven registers 285 ps of
# clock slew at the typical corner (limit 150).
set leaf_reach  [expr {round(200.0 * $dbu)}]
set leaf_span   [expr {round(80.0 * $dbu)}]
set far_leaves  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set feed_net [[[$driver getInst] findITerm A] getNet]
    if {$feed_net eq "NULL"} {
        set feed_net $net
    }
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far [list $iterm $x $y]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest  {}
        foreach entry $far {
            lassign $entry iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_span} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set master [expr {[llength $group] > 2 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
        set name   "clkbuf_far_$far_leaves"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set leaf   [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm X] connect $leaf
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        puts [format "cts: %d sinks of %s from %.0f um on %s" [llength $group] [$net getName] \
            [expr {(abs($sum_x / [llength $group] - $driver_x) + abs($sum_y / [llength $group] - $driver_y)) / double($dbu)}] $name]
        incr far_leaves
    }
}
puts "report: cts leaf buffers for far sinks $far_leaves"

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# True when the net is reached from clk_core through buffers alone
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_core"}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Register clock pins on ungated leaf nets of clk_core
set leaf_nets {}
set register_pins {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $leaf_nets [$net getName]]} {
        dict set leaf_nets [$net getName] [ungated $net]
    }
    if {[dict get $leaf_nets [$net getName]]} {
        lappend register_pins $clock_pin
    }
}

# Leaf nets that the tree builder drove itself. The leaves of this stage
# (clkbuf_inner_*, clkbuf_far_*) hang one level lower or far from their
# parent: in run route-6 the read-port pins of u_focus_1 and u_xy_11 took the
# parent of a far leaf, the inner leaf net clkbuf_inner_41_net 200 to 510 um
# away in the south-row channel, and arrived 0.55 and 0.65 ns after their
# registers' mean at the slow corner.
set balanced_leaf [dict create]
foreach clock_pin $register_pins {
    set leaf_net [$clock_pin getNet]
    set driver   [net_driver $leaf_net]
    dict set balanced_leaf [$leaf_net getName] [expr {$driver ne "NULL"
        && ![string match clkbuf_inner_* [[$driver getInst] getName]]
        && ![string match clkbuf_far_* [[$driver getInst] getName]]}]
}

# Each macro clock pin gets a leaf buffer of its own beside the pin, driven by
# the net that feeds the leaf buffer of the nearest such register. The macro
# then sees the same number of buffers as its registers, and its pin load and
# wire stay off the registers' leaf nets (their clock slew in route-2).
set macro_buffers {}
foreach macro_pin $macro_clock_pins {
    set macro [$macro_pin getInst]
    lassign [pin_xy $macro_pin] pin_x pin_y
    set nearest  NULL
    set distance Inf
    foreach clock_pin $register_pins {
        if {![dict get $balanced_leaf [[$clock_pin getNet] getName]]} {
            continue
        }
        lassign [pin_xy $clock_pin] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} {
            set distance $length
            set nearest  $clock_pin
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no register on the clk_core tree for [$macro getName]"
    }
    set leaf_net [$nearest getNet]
    set leaf_driver NULL
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "NULL"} {
        error "cts: leaf net [$leaf_net getName] has no driving buffer"
    }
    set parent_net [[$leaf_driver findITerm A] getNet]
    set pin_name   [[$macro_pin getMTerm] getName]
    set name       "clkbuf_macro_[string map {. _} [$macro getName]]_$pin_name"
    set buffer     [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net        [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation {*}[pin_xy $macro_pin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm X] connect $net
    $macro_pin connect $net
    lappend macro_buffers $buffer
    puts [format "cts: %s/%s on %s from %s, beside %s (%.1f um)" [$macro getName] $pin_name $name \
        [$parent_net getName] [[$nearest getInst] getName] [expr {$distance / double($dbu)}]]
}

# The new buffers join the supply nets like every other cell
global_connect

# ------------------------------------------------------------------------------
# Free area in the macro channels
# ------------------------------------------------------------------------------

# The ECO places its cells in the channels between macros. Hard blockages over
# the middle of each channel keep the tree's buffers and this stage's repair
# out of that part, and come off before the database is written.
set channel_share 0.5
set channel_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box    [$blockage getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set margin [expr {round((1.0 - $channel_share) * $width / 2.0)}]
    lappend channel_blockages [odb::dbBlockage_create $block \
        [expr {[$box xMin] + $margin}] [$box yMin] [expr {[$box xMax] - $margin}] [$box yMax]]
}

detailed_placement

# ------------------------------------------------------------------------------
# Timing repair with the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC finds once the
# tree exists
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers at the mean arrival
# ------------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 500 ps of the clock's
# mean arrival at the slow corner. A leaf buffer whose port registers stray
# further than the tolerance below is fed from the nearby tree net whose
# arrival brings them nearest the mean.
proc pin_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

set clock_arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    lappend clock_arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$clock_arrivals] / [llength $clock_arrivals]}]

set sample_inputs [lmap port [get_ports {smp_valid smp_data*}] {get_full_name $port}]
set port_leaves [dict create]
foreach name [port_registers $sample_inputs smp_ready] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    dict lappend port_leaves [[$clock_pin getNet] getName] [pin_arrival $clock_pin]
}

# Ungated inner nets of clk_core by the arrival at their driver's output
set tree_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set inner 1
    foreach iterm [$net getITerms] {
        # A macro drives nets too, but a net that feeds a macro's clock pin
        # is no tree net for port registers (route-4 hung two sample port
        # leaves on the net of u_trig_y's clk0 buffer)
        set sink [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && ([[$sink getMaster] isBlock]
                || (![drives_net $sink] && ![string match clkload* [$sink getName]]))} {
            set inner 0
        }
    }
    if {!$inner || ![ungated $net]} {
        continue
    }
    set arrival [pin_arrival $driver]
    if {$arrival ne "" && $arrival > 0.0} {
        lappend tree_nets [list $net $driver $arrival]
    }
}

set port_tolerance 0.15
set port_reach     [expr {round(300.0 * $dbu)}]
dict for {leaf_name arrivals} $port_leaves {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean_arrival}]
    if {abs($offset) <= $port_tolerance} {
        continue
    }
    set leaf_buffer [[net_driver [$block findNet $leaf_name]] getInst]
    set input       [$leaf_buffer findITerm A]
    set wanted      [expr {[pin_arrival $input] - $offset}]
    lassign [$input getAvgXY] found buffer_x buffer_y
    set best     NULL
    set best_gap Inf
    foreach entry $tree_nets {
        lassign $entry net driver arrival
        lassign [$driver getAvgXY] found x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $port_reach || $net eq [$input getNet]} {
            continue
        }
        if {abs($arrival - $wanted) < $best_gap} {
            set best_gap [expr {abs($arrival - $wanted)}]
            set best     $net
        }
    }
    if {$best ne "NULL" && $best_gap < abs($offset)} {
        puts [format "cts: %s %+.3f ns from the mean, fed from %s" [$leaf_buffer getName] $offset [$best getName]]
        $input disconnect
        $input connect $best
    }
}

# The reference pins of the port budgets follow the new arrivals
read_sdc $func_sdc
estimate_parasitics -placement

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

stage_report cts_tree

set setup_margin 0.0
set hold_margin  0.05

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement

# The channels' own taps sit under the blockages, so they come off before the
# placement check
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -placement
stage_report cts
clock_report cts

write_db $build_dir/4_cts.odb
