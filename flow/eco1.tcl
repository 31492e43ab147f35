# ECO 1 on the routed release database: the non-finite result flag
#
# We start from the filled 1.0 database and the edit list that
# flow/eco_cones.py wrote from the released and the patched netlist. The
# cones of the new and changed registers are copied in, the gates they
# leave dead are removed, and the new cells are placed with every start
# cell held. New flops become scan flops in the chains nearest to them,
# and only the nets whose pins changed are routed again.
source flow/setup.tcl
source $::env(PNR_HOOKS)
set_thread_count 8

set out build/eco1/route
file mkdir $out

# Fast corner
read_cell_libraries FF

set ::clock_tree_built 1
read_db build/pd/finish/diaspore_spmm.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
bar_cells

set macro_libs [list fakeregfile_128x64 $x_macro]
define_scene ss -liberty [concat [lmap lib [get_libs *_SS_*] { get_name $lib }] $macro_libs]
define_scene ff -liberty [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $macro_libs]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Every net whose pins change is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Names as the database keeps them, with escaped brackets
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill comes out and goes back in the finish stage.
remove_fillers

# Global routes of the start database, for the incremental router
# The layers and reserves are those of the global route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route
global_route -start_incremental

# Edit list
set edits [open build/eco1/cones/edits.tsv]
set leaves [dict create]
set cells {}
set flops {}
set gates {}
set pins {}
set reconnects {}
foreach line [split [read $edits] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
        cell { lappend cells [lrange $fields 1 2] }
        flop { lappend flops [lrange $fields 1 3] }
        gate { lappend gates [lrange $fields 1 3] }
        pin { lappend pins [lrange $fields 1 3] }
        reconnect { lappend reconnects [lrange $fields 1 3] }
        default { error "eco1: unparsed line of the edit list: $line" }
    }
}
close $edits
set new_registers [dict create]
foreach entry [concat $flops $gates] { dict set new_registers [lindex $entry 0] 1 }

# Leaves
# A leaf is the output of a register, macro or reused gate of the start
# database, or an input port. A port is taken behind its input buffer, so
# that the port keeps a buffer as its only load.
proc leaf_net {kind args} {
    switch -- $kind {
        reg -
        macro -
        reuse {
            lassign $args name pin
            set inst [find_inst $name]
            if {$inst eq "NULL"} { error "eco1: no instance $name for a leaf" }
            set iterm [$inst findITerm [db_name $pin]]
            if {$iterm eq "NULL"} { set iterm [$inst findITerm $pin] }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco1_[$inst getId]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco1: no port [lindex $args 0]" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco1: unknown leaf kind $kind"
}

# Nets of the edit list: leaves map to nets of the database, and every
# other net gets a new net of its own.
set nets [dict create]
proc eco_net {name} {
    if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
    if {[dict exists $::leaves $name]} {
        set leaf [dict get $::leaves $name]
        if {[lindex $leaf 0] ne "reg" || ![dict exists $::new_registers [lindex $leaf 1]]} {
            set net [leaf_net {*}$leaf]
            dict set ::nets $name $net
            return $net
        }
    }
    set net [odb::dbNet_create $::block "eco1_[string trim $name _]"]
    dict set ::nets $name $net
    return $net
}

# New cells
# Copied gates keep their synthesized names behind a prefix. New flops
# and clock gates keep their names, so that register-level checks pair
# them with the patched RTL. Flops become SDFHx1 of their own Vt, and the
# clock gates take a stronger ICG, since each drives a bank of 24 flops
# without a tree.
set added [dict create]
foreach entry $cells {
    lassign $entry name master
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco1: no cell $master" }
    dict set added $name [odb::dbInst_create $block $cell "eco1_[string trim $name _]"]
}
foreach entry $flops {
    lassign $entry name master
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { error "eco1: flop $name is a $master" }
    dict set added $name [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] [db_name $name]]
}
foreach entry $gates {
    lassign $entry name master
    dict set added $name [odb::dbInst_create $block [$db findMaster ICGx8DC_ASAP7_75t_L] [db_name $name]]
}
foreach entry $pins {
    lassign $entry name pin net_name
    set iterm [[dict get $added $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $name has no pin $pin" }
    if {$pin eq "SE"} continue
    $iterm connect [eco_net $net_name]
}

# Flops behind a new clock gate join its output now, so that the gate is
# placed among them.
set new_gate_outputs [dict create]
foreach entry $pins {
    lassign $entry name pin net_name
    if {$pin eq "GCLK"} { dict set new_gate_outputs "gate:$name" [eco_net $net_name] }
}
foreach entry $flops {
    lassign $entry name master source
    if {[dict exists $new_gate_outputs $source]} {
        [[dict get $added $name] findITerm CLK] connect [dict get $new_gate_outputs $source]
    }
}

# Changed registers take their new cones.
foreach entry $reconnects {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}
dict for {name net} $nets { touch $net }

# Dead gates
# Gates of the old cones now drive nothing. They are removed, and so are
# the gates that fed only them, until no such gate is left.
proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set candidates [dict create]
dict for {name net} $touched {
    foreach iterm [$net getITerms] { dict set candidates [[$iterm getInst] getName] [$iterm getInst] }
}
while {[dict size $candidates]} {
    set next [dict create]
    dict for {name inst} $candidates {
        if {[lsearch -exact $removed $name] >= 0} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} continue
        if {[string match eco1_* $name] || ![dead $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} continue
            touch $net
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {$driver ne $inst} { dict set next [$driver getName] $driver }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                dict unset touched [$net getName]
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
    }
    set candidates $next
}
set file [open build/eco1/cones/removed.txt w]
foreach name [lsort $removed] { puts $file $name }
close $file

puts "eco1: [dict size $added] cells added, [llength $removed] dead gates removed"

# Seeds
# Each new cell starts at the mean of the pins it connects to, the held
# cells' pins fixed and the new ones moving, which settles in a few dozen
# rounds. Detailed placement then makes the seeds legal.
set core [$block getCoreArea]
set position [dict create]
set fixed_points [dict create]
dict for {name inst} $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[string match eco1_* [$owner getName]] || [dict exists $added [$owner getName]]} continue
            lappend points [centre $owner]
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] ok x y
            if {$ok} { lappend points [list $x $y] }
        }
    }
    dict set fixed_points $name $points
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set owner_of [dict create]
dict for {name inst} $added { dict set owner_of [$inst getName] $name }
for {set round 0} {$round < 40} {incr round} {
    dict for {name inst} $added {
        set points [dict get $fixed_points $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set key [[$other getInst] getName]
                if {[dict exists $owner_of $key] && [dict get $owner_of $key] ne $name} {
                    lappend points [dict get $position [dict get $owner_of $key]]
                }
            }
        }
        if {[llength $points] == 0} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Legal placement of the new cells alone
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $owner_of [$inst getName]]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
dict for {name inst} $added {
    lassign [dict get $position $name] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }
check_placement

set worst_move 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $added {
    lassign [dict get $position $name] x y
    lassign [centre $inst] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
    set worst_move [expr {max($worst_move, $distance)}]
}
puts [format "eco1: new cells placed at most %.1f um from their seeds" $worst_move]

# Scan enable
# New scan flops and clock gates take the scan_en branch of the nearest
# scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner_of [$inst getName]]} {
        lappend scan_flops [concat [centre $inst] [list $inst]]
    }
}
proc nearest {point candidates} {
    lassign $point x y
    set best {}
    set best_distance inf
    foreach candidate $candidates {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $candidate 2]
        }
    }
    return $best
}
dict for {name inst} $added {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    set neighbour [nearest [centre $inst] $scan_flops]
    set net [[$neighbour findITerm SE] getNet]
    $iterm connect $net
    touch $net
}

# Clocks
# Every clock pin of the start database is traced back through the tree's
# buffers to its port or clock gate. A new register joins the leaf net of
# its own root whose sinks lie nearest to it, and a new clock gate a leaf
# of its port's tree.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return "gate:[string map {\\ {}} [$inst getName]]" }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaf_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {^(SDFH|ICG)} $master] || [dict exists $owner_of [[$iterm getInst] getName]]} continue
        lappend sinks [centre [$iterm getInst]]
    }
    if {![llength $sinks]} continue
    set root [clock_root $net]
    if {$root eq ""} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    dict lappend leaf_nets $root [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $net]
}

# A new clock gate is fed from a last-level net of its port's register
# tree, one that drives only flops and gates, at which its bank is
# clocked closest to the median of the release's flops of that port.
# Nets that also drive buffers or macros are left alone, so that no other
# branch of the tree moves. The 60 nearest tree nets are tried in turn, each timed with
# the estimated wires.
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set tree_nets [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(SDFH|ICG)} [$master getName]]} { incr registers } else { incr others }
    }
    if {$others || !$registers} continue
    set root [clock_root $net]
    if {[string match port:* $root]} { dict lappend tree_nets $root [concat [centre [$driver getInst]] [list $net]] }
}

set sample_index 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $owner_of [$inst getName]]} continue
    if {[incr sample_index] % 40} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[string match port:* $root]} { lappend sample_flops($root) "[$inst getName]/CLK" }
}

estimate_parasitics -placement
set gate_taps [dict create]
foreach entry $gates {
    lassign $entry name master source
    set inst [dict get $added $name]
    set arrivals [lsort -real [lmap pin $sample_flops($source) { arrival $pin }]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set bank_pin ""
    foreach flop $flops {
        if {[lindex $flop 2] eq "gate:$name"} { set bank_pin "[[dict get $added [lindex $flop 0]] getName]/CLK" }
    }
    lassign [centre $inst] x y
    set candidates {}
    foreach candidate [dict get $tree_nets $source] {
        lassign $candidate driver_x driver_y net
        lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set best inf
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 59] {
        set net [lindex $candidate 1]
        [$inst findITerm CLK] connect $net
        estimate_parasitics -placement
        set offset [expr {[arrival $bank_pin] - $target}]
        if {abs($offset) < abs($best)} {
            set best $offset
            set tap $net
        }
        [$inst findITerm CLK] disconnect
    }
    dict set gate_taps $name $tap
    puts [format "eco1: %s fed from %s, bank %+.1f ps from the median of %.1f ps" $name [$tap getName] $best $target]
}

# A leaf net takes at most three new sinks, so that its slew stays in
# the limit, and the next nearest leaf takes the rest. A tree that gets
# more than six new sinks gives them a leaf buffer of their own, a copy of
# its nearest leaf buffer on the same net, placed among them.
set sinks_added [dict create]
set by_source [dict create]
foreach entry $flops {
    lassign $entry name master source
    if {![dict exists $new_gate_outputs $source]} { dict lappend by_source $source $name }
}
set clock_buffers {}
dict for {source names} $by_source {
    if {[llength $names] <= 6} continue
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [centre [dict get $added $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
    set leaf [nearest $middle [dict get $leaf_nets $source]]
    set model [[$leaf getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$model getMaster] "eco1_clkbuf_[llength $clock_buffers]"]
    lappend clock_buffers [$buffer getName]
    dict set owner_of [$buffer getName] [$buffer getName]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {[lindex $middle 0] - $width / 2}] [lindex $middle 1]
    $buffer setPlacementStatus PLACED
    set input [[$model findITerm A] getNet]
    [$buffer findITerm A] connect $input
    touch $input
    set output [odb::dbNet_create $block "[$buffer getName]_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach name $names {
        [[dict get $added $name] findITerm CLK] connect $output
        dict set new_gate_outputs "leaf:$name" $output
    }
    touch $output
    puts "eco1: [llength $names] new sinks of $source on leaf buffer [$buffer getName]"
}

foreach entry [concat $gates $flops] {
    lassign $entry name master source
    set inst [dict get $added $name]
    if {[dict exists $new_gate_outputs "leaf:$name"]} continue
    if {[dict exists $new_gate_outputs $source]} {
        touch [dict get $new_gate_outputs $source]
        continue
    } elseif {[dict exists $gate_taps $name]} {
        set net [dict get $gate_taps $name]
    } else {
        if {![dict exists $leaf_nets $source]} { error "eco1: no clock tree for $source of $name" }
        set open {}
        foreach leaf [dict get $leaf_nets $source] {
            set leaf_name [[lindex $leaf 2] getName]
            if {![dict exists $sinks_added $leaf_name] || [dict get $sinks_added $leaf_name] < 3} { lappend open $leaf }
        }
        if {![llength $open]} { error "eco1: every leaf net of $source has its share of new sinks" }
        set net [nearest [centre $inst] $open]
        dict incr sinks_added [$net getName]
    }
    [$inst findITerm CLK] connect $net
    touch $net
}

# Scan chains
# The release's chains are read from the stitching record. New core flops
# are shared out over the core_clk chains, at most an even share each,
# each into the chain nearest to it, and cfg flops go to the cfg_clk chain.
# A new flop is stitched in ahead of the nearest flop of its chain.
set chains [dict create]
set chain_clock [dict create]
set record [open build/pd/scan_stitch/chains.txt]
foreach line [split [read $record] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[lindex $words 0] eq "chain"} {
        set chain [lindex $words 1]
        dict set chain_clock $chain [lindex $words 2]
        dict set chains $chain {}
    } else {
        dict lappend chains $chain [lindex $words 0]
    }
}
close $record

proc flop_clock {inst} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    while {[string match gate:* $root]} {
        set gate [find_inst [string range $root 5 end]]
        set root [clock_root [[$gate findITerm CLK] getNet]]
    }
    return [string range $root 5 end]
}

# The head of a chain keeps its place, so that no new flop takes its
# scan input straight from a port.
set members [dict create]
dict for {chain names} $chains {
    set points {}
    foreach name [lrange $names 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco1: chain $chain names a missing flop $name" }
        lappend points [concat [centre $inst] [list $inst]]
    }
    dict set members $chain $points
}

set by_clock [dict create]
foreach entry $flops {
    set inst [dict get $added [lindex $entry 0]]
    dict lappend by_clock [flop_clock $inst] $inst
}
set stitched [dict create]
dict for {clock new_flops} $by_clock {
    set own_chains [dict keys [dict filter $chain_clock value $clock]]
    set share [expr {[llength $new_flops] / [llength $own_chains]}]
    set extra [expr {[llength $new_flops] % [llength $own_chains]}]
    set options {}
    foreach inst $new_flops {
        foreach chain $own_chains {
            set neighbour [nearest [centre $inst] [dict get $members $chain]]
            lassign [centre $inst] x y
            lassign [centre $neighbour] neighbour_x neighbour_y
            lappend options [list [expr {abs($x - $neighbour_x) + abs($y - $neighbour_y)}] $inst $chain $neighbour]
        }
    }
    set taken [dict create]
    set count [dict create]
    foreach option [lsort -integer -index 0 $options] {
        lassign $option distance inst chain neighbour
        if {[dict exists $taken $inst]} continue
        set have [expr {[dict exists $count $chain] ? [dict get $count $chain] : 0}]
        if {$have > $share || ($have == $share && $extra == 0)} continue
        if {$have == $share} { incr extra -1 }
        dict set taken $inst 1
        dict incr count $chain
        dict lappend stitched $chain [list $inst $neighbour]
    }
}

dict for {chain inserts} $stitched {
    foreach insert $inserts {
        lassign $insert inst neighbour
        set scan_in [$neighbour findITerm SI]
        set net [$scan_in getNet]
        [$inst findITerm SI] connect $net
        touch $net
        $scan_in disconnect
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $output
        }
        $scan_in connect $output
        touch $output
        set names [dict get $chains $chain]
        set index [lsearch -exact $names [$neighbour getName]]
        dict set chains $chain [linsert $names $index [$inst getName]]
    }
}

set file [open build/eco1/chains.txt w]
dict for {chain names} $chains {
    puts $file "chain $chain [dict get $chain_clock $chain] [llength $names]"
    foreach name $names { puts $file "  $name" }
    puts [format "eco1: chain %2d on %-8s %5d flops" $chain [dict get $chain_clock $chain] [llength $names]]
}
close $file

global_connect

# Timing of the new logic
# Repair works on the new cells alone: every start cell is held as it is
# and stays in its place, and the tree is left alone (no last gasp).
set start_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $owner_of [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set start_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_setup_in_place -skip_last_gasp -setup_margin 10

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Hold of the new and changed ends, and of every crossing
# Delay buffers go in front of each end that misses its target at FF. The
# crossings of the release are taken too, because the new sinks on the
# cfg_clk leaves move that tree's arrivals a little.
# Crossings between the clocks keep the pin skew budget of the
# integration notes (20 ps) and 25 ps more, because the estimated clock
# wires of the new banks put their launch up to 20 ps later than the
# extracted ones. The other ends aim at 10 ps, which also covers the shift
# mode.
set ends {}
foreach entry [concat $flops $gates] {
    set inst [find_inst [lindex $entry 0]]
    foreach pin {D SI ENA} {
        if {[$inst findITerm $pin] ne "NULL"} { lappend ends "[$inst getName]/$pin" }
    }
}
foreach entry $reconnects { lappend ends "[[find_inst [lindex $entry 0]] getName]/[lindex $entry 1]" }
dict for {chain inserts} $stitched {
    foreach insert $inserts { lappend ends "[[lindex $insert 1] getName]/SI" }
}

set hold_buffers 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set missing 0
    set round_ends $ends
    foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
        foreach path [find_timing_paths -scenes ff -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 50 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {[get_property $path slack] < 45.0 && [string match */* $end]} { lappend round_ends $end }
        }
    }
    foreach end [lsort -unique $round_ends] {
        set pin [get_pins $end]
        set path [lindex [find_timing_paths -scenes ff -path_delay min -to $pin] 0]
        if {$path eq ""} continue
        set crossing [expr {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]}]
        set target [expr {$crossing ? 45.0 : 10.0}]
        if {[get_property $path slack] >= $target} continue
        incr missing
        incr hold_buffers
        set location [lmap value [centre [find_inst [lindex [split $end /] 0]]] { expr {$value / $dbu} }]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location $location \
            -buffer_name eco1_hold -net_name eco1_hold_net]
    }
    if {!$missing} break
}
puts "eco1: $hold_buffers hold buffers, $missing ends still short after $round rounds"

# Legal places for the cells that repair added or resized, with the start
# cells still held
detailed_placement
dict for {inst status} $start_status { $inst setPlacementStatus $status }
check_placement

foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [dict exists $owner_of [$inst getName]]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5

# The frozen table of the sign-off configuration
# Sign-off compares this file with its committed copy, so the names of
# the removed gates and of the new clock sinks there always match the run.
proc toml_names {names} {
    return [join [lmap name [lsort $names] { format {  "%s",} [string map {\\ {}} $name] }] \n]
}
set file [open build/eco1/frozen.toml w]
puts $file "# \[frozen\] table of ECO 1, written by flow/eco1.tcl as build/eco1/frozen.toml; sign-off compares the two"
puts $file "\[frozen\]"
puts $file {start = "build/pd/final/diaspore_spmm.def"}
puts $file {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $file {reason = "ECO 1 adds the non-finite flag: gates of the replaced cones are removed, and the new flops and clock gates are new sinks of the release's clock trees"}
puts $file "except = \["
puts $file "  # gates of the replaced read-data, response and irq cones, which drive nothing after the ECO"
puts $file [toml_names $removed]
puts $file "  # new flops, each on a leaf net of its clock's tree or behind a new clock gate"
puts $file [toml_names [lmap entry $flops { lindex $entry 0 }]]
puts $file "  # new clock gates of the two row banks, each fed from a net of its port's tree"
puts $file [toml_names [lmap entry $gates { lindex $entry 0 }]]
puts $file "  # new leaf buffers of the clock trees, each for a group of new flops"
puts $file [toml_names $clock_buffers]
puts $file "\]"
close $file
# Routing of the touched nets
# Repair can remove a net that was touched, so nets are found again by name.
set rerouted {}
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $rerouted] nets to route again"
set file [open build/eco1/cones/rerouted.txt w]
foreach name [lsort $rerouted] { puts $file $name }
close $file
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/violations.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1: $violations router violations"
write_db $out/diaspore_spmm.odb
write_def $out/diaspore_spmm.def
if {$violations > 0} {
    error "eco1: the router left $violations violations, see $out/violations.rpt"
}
