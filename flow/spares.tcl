# Spare cell groups on the final database of 1.1
source flow/setup.tcl

set ::clock_tree_built 1
read_db build/eco1/finish/diaspore_spmm.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Fill comes out here and goes back in the finish stage.
remove_fillers

set held [llength [$block getInsts]]

# Spares and ties as planned
# No placer runs in this stage, so the cells of 1.1 stay where they are.
set plan [open build/spares/plan/spares.tsv]
set spares 0
set ties 0
set tie_nets [dict create]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] kind name master_name group grid_x grid_y x y orient tie_net
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$tie_net eq ""} {
        incr ties
        set net [odb::dbNet_create $block [regsub {_tie([0-9]+)$} $name {_lo\1}]]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        continue
    }
    incr spares
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} {
        error "spares: $name comes before its tie net $tie_net"
    }
    dict set tie_nets $tie_net 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}
close $plan
puts "spares: $spares spares and $ties ties on [dict size $tie_nets] tie nets, $held cells of 1.1"

global_connect
check_placement -verbose

file mkdir build/spares/place
write_db build/spares/place/diaspore_spmm.odb
write_def build/spares/place/diaspore_spmm.def
