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

# Routing
# The tie nets stay low, on M2 to M4, since each joins cells a few
# microns apart.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
    -output_drc $out/violations.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "spares_route: $violations router violations"
write_def $out/ties.def
if {$violations > 0} {
    error "spares_route: the router left $violations violations, see $out/violations.rpt"
}
