# Spare cell groups on the legal placement, ahead of the clock trees
source flow/stages/setup.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]

# Spares and ties as planned
# The plan takes free sites only, so no cell of the design moves. Spares
# and ties are firm, so that later legalization leaves them in place, and
# the gates and tie nets are untouchable, so that repair neither resizes
# a spare nor buffers a tie net. The spare flops stay free of that flag,
# which the tree builder does not accept on a flop.
set plan [open $::pd/spares/spares.tsv]
set spares 0
set ties 0
set tie_nets [dict create]
set untouched {}
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] kind name master_name group grid_x grid_y x y orient tie_net
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$tie_net eq ""} {
        incr ties
        set net [odb::dbNet_create $block [regsub {_tie([0-9]+)$} $name {_lo\1}]]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        lappend untouched $inst
        continue
    }
    incr spares
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} { error "spares: $name comes before its tie net $tie_net" }
    dict set tie_nets $tie_net 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net }
    }
    if {![string match SDFH* $master_name]} { lappend untouched $inst }
}
close $plan
foreach inst $untouched { $inst setDoNotTouch 1 }
foreach net [dict keys $tie_nets] { [$block findNet $net] setDoNotTouch 1 }
puts "spares: $spares spares and $ties ties on [dict size $tie_nets] tie nets"

global_connect
check_placement -verbose

save_stage spares
