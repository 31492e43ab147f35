# ECO 2: the pin connections of eco/eco2 on the final layout of 1.2,
# with only the changed nets routed
#
# As for the tie nets of 1.2, every other net is held as special wiring,
# so that the router sees only the changed nets, and only their wiring
# goes back into the layout.
set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set x_macro [expr {$lanes == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/$x_macro.lef
read_def build/spares/final/diaspore_spmm.def
set block [ord::get_db_block]
set out build/eco2/route
file mkdir $out

# Connections
# A pin leaves its old net and joins the listed one. Both nets change.
set changed [dict create]
set used [dict create]
set connections 0
set file [open eco/eco2/connections.tsv]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "use"} {
        dict set used [lindex $fields 1] 1
        continue
    }
    lassign $fields kind inst_name pin_name net_name
    if {$kind ne "connect" || [llength $fields] != 4} {
        error "eco2_route: unparsed line: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2_route: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco2_route: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $net_name]} {
            error "eco2_route: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
    incr connections
}
close $file
puts "eco2_route: $connections pin connections, [dict size $changed] changed nets"
set file [open $out/changed_nets.txt w]
puts $file [join [lsort -dictionary [dict keys $changed]] \n]
close $file

# Held nets
# The wiring of every changed net goes, since it is routed whole.
set held 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco2_route: $held nets held"

# Clock keep-outs
# Each clock wire on a routing layer of the changed nets, near them, is
# surrounded by a keep-out four tracks wide, so that their wires stay
# that far from it. The keep-out is cut back within 0.3 um of a changed
# net's pin, so that the pin stays reachable, and a changed wire may pass
# a clock wire only there.
set routing_layers [expr {[info exists ::env(ECO2_LAYERS)] ? $::env(ECO2_LAYERS) : "M2-M4"}]
lassign [split $routing_layers -] bottom top
set tech [[ord::get_db] getTech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"
        && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
        lappend layers [$layer getName]
    }
}
set window 300
set pins {}
set area_x0 1e9
set area_y0 1e9
set area_x1 -1e9
set area_y1 -1e9
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        lappend pins [list $name [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
            [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
        set area_x0 [expr {min($area_x0, [$box xMin] - 10000)}]
        set area_y0 [expr {min($area_y0, [$box yMin] - 10000)}]
        set area_x1 [expr {max($area_x1, [$box xMax] + 10000)}]
        set area_y1 [expr {max($area_y1, [$box yMax] + 10000)}]
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
# A box less a window, as up to four boxes
proc subtract {box window} {
    if {![overlaps $box $window]} {
        return [list $box]
    }
    lassign $box x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    set pieces {}
    if {$wy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
    if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
    set my0 [expr {max($y0, $wy0)}]
    set my1 [expr {min($y1, $wy1)}]
    if {$wx0 > $x0} { lappend pieces [list $x0 $my0 $wx0 $my1] }
    if {$wx1 < $x1} { lappend pieces [list $wx1 $my0 $x1 $my1] }
    return [list {*}$pieces]
}

set clock_shapes {}
set keepouts 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni $layers} continue
            set reach [expr {4 * [$layer getPitch]}]
            set halo [list [expr {[$sbox xMin] - $reach}] [expr {[$sbox yMin] - $reach}] \
                [expr {[$sbox xMax] + $reach}] [expr {[$sbox yMax] + $reach}]]
            if {![overlaps $halo [list $area_x0 $area_y0 $area_x1 $area_y1]]} continue
            lappend clock_shapes [list [$layer getName] {*}$halo]
            set pieces [list $halo]
            foreach pin $pins {
                set window [lrange $pin 1 4]
                if {![overlaps $halo $window]} continue
                set pieces [concat {*}[lmap piece $pieces { subtract $piece $window }]]
            }
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$x1 > $x0 && $y1 > $y0} {
                    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                    incr keepouts
                }
            }
        }
    }
}
puts "eco2_route: $keepouts clock keep-outs"

# Routing
# The changed nets run up to 70 um across the cfg registers, so they get
# M2 to M4. The clock trees' trunks lie above.
set_routing_layers -signal $routing_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/violations.rpt -verbose 1

# Markers between a keep-out and a held net are left out, since neither
# is part of the layout. A marker counts when a changed net or a used
# spare is among its sources.
set file [open $out/violations.rpt]
set violations 0
set others 0
foreach marker [lrange [split [regsub -all {violation type:} [read $file] \x01] \x01] 1 end] {
    set ours 0
    regexp {srcs:([^\n]*)} $marker -> sources
    foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
        if {($kind eq "net" && [dict exists $changed $name]) || ($kind eq "inst" && [dict exists $used $name])} {
            set ours 1
        }
    }
    if {$ours} {
        incr violations
        puts "eco2_route: marker [string trim [lindex [split $marker \n] 0]] on $sources"
    } else {
        incr others
    }
}
close $file
puts "eco2_route: $violations router violations on changed nets or used spares, $others between keep-outs and held nets"

# Clock neighbours
# A changed wire within four tracks of a clock wire on its own layer is
# allowed only where the keep-out was cut back at a changed pin.
set neighbours 0
set at_pins 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach clock $clock_shapes {
            if {[lindex $clock 0] ne $layer_name || ![overlaps $box [lrange $clock 1 4]]} continue
            lassign $box x0 y0 x1 y1
            lassign [lrange $clock 1 4] cx0 cy0 cx1 cy1
            set part [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
            set rest [list $part]
            foreach pin $pins {
                set window [lrange $pin 1 4]
                set rest [concat {*}[lmap piece $rest { subtract $piece $window }]]
            }
            if {[llength $rest] == 0} {
                incr at_pins
                puts "eco2_route: at a pin, beside a clock wire: $name on $layer_name at $box"
            } else {
                incr neighbours
                puts "eco2_route: clock neighbour $name on $layer_name at $box"
                break
            }
        }
    }
}
puts "eco2_route: $neighbours changed wires beside a clock wire away from pins, $at_pins at changed pins"

write_def $out/routed.def
if {$violations > 0} {
    error "eco2_route: the router left $violations violations, see $out/violations.rpt"
}
if {$neighbours > 0} {
    error "eco2_route: $neighbours changed wires run beside a clock wire"
}
