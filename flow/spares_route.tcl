# Tie nets of the spare groups, routed with every net of 1.1 held
#
# The router moves neighbouring wires when it works on a routed database,
# even with FIXED wiring or dont_touch. Here the nets of 1.1 are turned
# into special nets whose shapes are fixed obstructions, so that the
# router sees only the tie nets. This runs in a session read from DEF,
# and only the tie nets' wiring is taken back into the layout.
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
read_def build/spares/place/diaspore_spmm.def
set block [ord::get_db_block]
set out build/spares/route
file mkdir $out

# Held nets
set held 0
set ties {}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[regexp {^spare_[0-9]+_lo[0-9]+$} [$net getName]]} {
        lappend ties $net
        continue
    }
    set wire [$net getWire]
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
puts "spares_route: $held nets held, [llength $ties] tie nets to route"

# Tracks beside clock wires that tie wires took in earlier rounds
set keepouts 0
if {[file exists $out/keepouts.txt]} {
    set file [open $out/keepouts.txt]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign $line layer x0 y0 x1 y1
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
        incr keepouts
    }
    close $file
}
puts "spares_route: $keepouts track keep-outs"

# Routing
# The tie nets stay on M2 and M3, since each joins cells a few microns
# apart, and the clock trees run on M4 to M7 above their pin stubs.
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 \
    -output_drc $out/violations.rpt -verbose 1

# Markers between a keep-out and a held net are left out: neither is
# part of the layout, since only the tie wiring goes back into it.
set file [open $out/violations.rpt]
set violations 0
set others 0
foreach marker [lrange [split [regsub -all {violation type:} [read $file] \x01] \x01] 1 end] {
    if {[regexp {srcs:[^\n]*spare_} $marker]} {
        incr violations
    } else {
        incr others
    }
}
close $file
puts "spares_route: $violations router violations on tie nets or spares, $others between keep-outs and held nets"

# Clock neighbours
# A tie wire that runs within four tracks of a clock stub on its own layer
# adds coupling to the tree and moves its arrivals, which the thin hold
# slack of 1.1 cannot spare. Such a wire's place becomes a keep-out, and
# the next round routes the tie net elsewhere.
set bucket 2000
set clock_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M2 M3}} continue
            for {set bx [expr {[$sbox xMin] / $bucket}]} {$bx <= [$sbox xMax] / $bucket} {incr bx} {
                for {set by [expr {[$sbox yMin] / $bucket}]} {$by <= [$sbox yMax] / $bucket} {incr by} {
                    dict lappend clock_boxes "$layer $bx $by" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
}
set neighbours {}
foreach net $ties {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        if {$name ni {M2 M3}} continue
        set reach [expr {4 * [$layer getPitch]}]
        set x0 [expr {[$shape xMin] - $reach}]
        set y0 [expr {[$shape yMin] - $reach}]
        set x1 [expr {[$shape xMax] + $reach}]
        set y1 [expr {[$shape yMax] + $reach}]
        set near 0
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$near} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$near} {incr by} {
                if {![dict exists $clock_boxes "$name $bx $by"]} continue
                foreach box [dict get $clock_boxes "$name $bx $by"] {
                    lassign $box cx0 cy0 cx1 cy1
                    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            lappend neighbours [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            puts "spares_route: clock neighbour [$net getName] on $name at ([$shape xMin] [$shape yMin]) ([$shape xMax] [$shape yMax])"
        }
    }
}
puts "spares_route: [llength $neighbours] tie wires beside a clock wire"
set file [open $out/keepouts.txt a]
foreach box $neighbours {
    puts $file $box
}
close $file

write_def $out/ties.def
if {$violations > 0} {
    error "spares_route: the router left $violations violations, see $out/violations.rpt"
}
if {[llength $neighbours] > 0} {
    error "spares_route: [llength $neighbours] tie wires run beside a clock wire"
}
