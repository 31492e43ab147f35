# Block pins: streamer buses on the south edge, control on the west edge
source flow/stages/setup.tcl
load_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]

# South edge, M5
set order [south_pin_order]
set count [llength $order]
for {set index 0} {$index < $count} {incr index} {
    set name [lindex $order $index]
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of the pin-order file is no port" }
    place_pin -pin_name $name -layer M5 -location [list [south_pin_x $index $count] 0] -force_to_die_boundary
}

# West edge, M4
# From south to north: the first half of the scan ports, clocks and
# resets in the middle, the AXI channels and the interrupt, then the other
# half of the scan ports. The scan stitching matches chains to scan ports
# by height.
proc bus_bits {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc scan_pairs {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

set west [concat scan_en [scan_pairs 0 7] core_rst_n core_clk cfg_clk cfg_rst_n]
foreach group {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
               araddr arvalid arready rdata rresp rvalid rready} {
    set west [concat $west [bus_bits "axi_$group*"]]
}
set west [concat $west irq [scan_pairs 8 15]]

set bottom [ord::dbu_to_microns [$core yMin]]
set height [ord::dbu_to_microns [$core dy]]
set count [llength $west]
for {set index 0} {$index < $count} {incr index} {
    set y [expr {$bottom + ($index + 0.5) * $height / $count}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [lindex $west $index] -layer M4 -location [list 0 $y] -force_to_die_boundary
}

# Every signal port has a pin
set placed [concat $order $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no place" }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "pins: a port is placed twice" }

save_stage pins
