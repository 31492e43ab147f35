# Clock gates of the macro wrappers, fixed beside their macros' clock pins
source flow/stages/setup.tcl
load_stage pdn

set block [ord::get_db_block]

# Gate size
# The ICGx1 of the RTL takes about 190 ps into a macro's 25 fF clock pin
# at SS, with a 290 ps edge. ICGx5 in LVT takes about 55 ps with a 52 ps
# edge, under the trees' slew aim of 60 ps, so every macro gate is swapped
# to it here and kept at that size. MACRO_GATE_CELL names another cell for
# a check of the tree stage.
set gate_cell [expr {[info exists ::env(MACRO_GATE_CELL)] ? $::env(MACRO_GATE_CELL) : "ICGx5_ASAP7_75t_L"}]

proc box {object} {
    set bbox [$object getBBox]
    list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Taps and end caps are the only placed cells so far.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { lappend taken [box $inst] }
}

# Free site in one row
# Sites are tried from the row's end at the macro outward, so the gate
# lands just past the end cap in the channel before the pin edge.
proc free_site {row width west} {
    lassign [box $row] x0 y0 x1 y1
    set step [[$row getSite] getWidth]
    set x [expr {$west ? $x1 - $width : $x0}]
    while {$x >= $x0 && $x + $width <= $x1} {
        set candidate [list $x $y0 [expr {$x + $width}] $y1]
        set free 1
        foreach other $::taken {
            if {[overlaps $candidate $other]} { set free 0; break }
        }
        if {$free} { return $x }
        set x [expr {$west ? $x - $step : $x + $step}]
    }
    return ""
}

set gates [macro_clock_gates]
dict for {gate pins} $gates {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    set macro [[lindex $pins 0] getInst]
    lassign [box $macro] mx0 my0 mx1 my1
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + double($x) / [llength $pins]}]
        set pin_y [expr {$pin_y + double($y) / [llength $pins]}]
    }
    set west [expr {$pin_x - $mx0 < $mx1 - $pin_x}]
    set width [[$gate getMaster] getWidth]

    # Rows that end at the macro's halo on its pin side, nearest the pin first
    set rows {}
    foreach row [$block getRows] {
        lassign [box $row] x0 y0 x1 y1
        if {$y1 <= $my0 || $y0 >= $my1} continue
        if {$west && ($x1 > $mx0 || $x1 < $mx0 - [ord::microns_to_dbu 3.0])} continue
        if {!$west && ($x0 < $mx1 || $x0 > $mx1 + [ord::microns_to_dbu 3.0])} continue
        lappend rows [list [expr {abs(($y0 + $y1) / 2.0 - $pin_y)}] $row]
    }
    set placed 0
    foreach pair [lsort -real -index 0 $rows] {
        set row [lindex $pair 1]
        set x [free_site $row $width $west]
        if {$x eq ""} continue
        $gate setOrient [$row getOrient]
        $gate setLocation $x [lindex [box $row] 1]
        $gate setPlacementStatus FIRM
        $gate setDoNotTouch 1
        lappend taken [box $gate]
        set placed 1
        break
    }
    if {!$placed} { error "macro_gates: no free site beside [$macro getName] for [$gate getName]" }

    lassign [[$gate findITerm GCLK] getAvgXY] found gclk_x gclk_y
    set distance [ord::dbu_to_microns [expr {round(abs($gclk_x - $pin_x) + abs($gclk_y - $pin_y))}]]
    puts [format "macro_gates: %-50s %s %s of %s, %.2f um from its clock pin" [$gate getName] $gate_cell \
        [expr {$west ? "west" : "east"}] [$macro getName] $distance]
}
puts "macro_gates: [dict size $gates] gates fixed beside [llength [all_macro_clock_pins]] macro clock pins"

save_stage macro_gates
