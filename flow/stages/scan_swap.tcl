# Scan flops: every flip-flop becomes SDFHx1 of its own Vt
source flow/stages/setup.tcl
load_stage $::env(FLOW_PREVIOUS)

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# SDFHx1 has QN only, like the DFFHQN cells of synthesis, so D, CLK and
# QN carry over as they are. SI stays open until the chains are stitched
# after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { error "scan_swap: $master has no SDFHx1 twin ([$inst getName])" }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops now SDFHx1"

save_stage scan_swap
