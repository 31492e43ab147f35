# Scan chains stitched by location after the first global placement
source flow/stages/setup.tcl
load_stage global_place

set block [ord::get_db_block]
set chain_count 16

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan_stitch: no clock port reaches [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_source [$inst findITerm CLK]] [concat [centre $inst] [list $inst]]
}
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }

# Chains for each domain in proportion to its flops, at least one
set shares [dict create]
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Each domain is cut into bands of equal count by height. A chain runs
# east through the lower half of its band and back west through the
# upper half, so it starts and ends near the scan ports on the west edge.
set chains {}
dict for {clock flops} $domains {
    set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
    set bands [dict get $shares $clock]
    set size [llength $flops]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $size / $bands}]
        set last [expr {($band + 1) * $size / $bands - 1}]
        set members [lrange $flops $first $last]
        set middle [expr {[llength $members] / 2}]
        set east [lsort -integer -index 0 [lrange $members 0 [expr {$middle - 1}]]]
        set west [lsort -integer -decreasing -index 0 [lrange $members $middle end]]
        set order [concat $east $west]
        set height [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2}]
        lappend chains [list $height $clock [lmap flop $order { lindex $flop 2 }]]
    }
}

# Chains go to scan ports in order of height
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set y [lindex [$bterm getFirstPinLocation] 2]
    lappend ports [list $y $chain]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Stitching
# In synthesis scan_out is tied low and scan_in is unread. The tie cells
# go, and the ports join the chain ends.
file mkdir $::pd/scan_stitch
set record [open $::pd/scan_stitch/chains.txt w]
foreach port $ports chain $chains {
    set index [lindex $port 1]
    lassign $chain height clock flops

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $net

    puts $record "chain $index $clock [llength $flops]"
    foreach flop $flops { puts $record "  [$flop getName]" }
    puts [format "scan_stitch: chain %2d on %-8s %5d flops" $index $clock [llength $flops]]
}
close $record

save_stage scan_stitch
