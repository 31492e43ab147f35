# Clock trees of core_clk and cfg_clk, and repair at both corners
source flow/stages/setup.tcl
set_thread_count 8

# Fast corner
read_cell_libraries FF

load_stage $::env(FLOW_PREVIOUS)

# Scenes
# Setup is repaired at SS and hold at FF. The macros have a typical view
# only, which stands in at both corners.
set macro_libs [list fakeregfile_128x64 $x_macro]
define_scene ss -liberty [concat [lmap lib [get_libs *_SS_*] { get_name $lib }] $macro_libs]
define_scene ff -liberty [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $macro_libs]

set block [ord::get_db_block]

# Clock wires
# Trunks keep to M4 to M7 from here on, so the tree is sized with the RC
# of M5 rather than the platform's mean over all layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Macro clock sinks
# The tree builder would put the SRAMs on a separate tree, clocked well
# ahead of the registers. A macro clock pin sits on the clock net itself,
# or behind a clock gate of its wrapper, whose CLK pin is then the sink.
# The sinks are taken off the clock nets here and join the register tree
# once it is built, so that each gate stays a leaf beside its macro.
# The gates are dont_touch, so that repair leaves them as fixed beside
# their macros. That is lifted while their CLK pins move to the branch.
set gates [macro_clock_gates]
dict for {gate pins} $gates { $gate setDoNotTouch 0 }
set macro_sinks {}
set macro_clock_pins {}
foreach port {core_clk cfg_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_sinks [list $port $iterm [$inst getName]]
            lappend macro_clock_pins $iterm
        } elseif {[dict exists $gates $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pins [dict get $gates $inst]
            lappend macro_sinks [list $port $iterm [[[lindex $pins 0] getInst] getName]]
            lappend macro_clock_pins {*}$pins
        } else {
            continue
        }
        $iterm disconnect
    }
}
if {[llength $macro_clock_pins] != [llength [all_macro_clock_pins]]} {
    error "cts: [llength $macro_clock_pins] of [llength [all_macro_clock_pins]] macro clock pins found on the clock ports"
}
puts "cts: [llength $macro_sinks] macro clock sinks, [dict size $gates] of them clock gates"

# Trees
# LVT buffers, the largest at the root and on the trunks. The hook bounds
# slew and skew where the tool can, to keep the clock pins under the 60 ps
# that sign-off allows at TT and to stop the builder from trading skew for
# slack.
build_clock_trees \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_location {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $iterms]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $iterms]}]
    }
    return [list $x $y]
}

proc sta_pins {iterms} {
    lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# Macro clock branch
# The macros hang on a branch from the root net of the register tree: a
# trunk buffer in the middle of the macro row, then a buffer beside the
# sinks of each macro, its clock pins or its gates. The branch clocks them
# with the registers or a little ahead, so the 50 ps hold time of their
# inputs needs no hold buffers.
# A release may size a macro's buffer by its number of sinks
# (macro_branch_buffers, from count to cell), and BUFx4 drives the rest.
proc macro_buffer {sinks} {
    if {[info exists ::macro_branch_buffers] && [dict exists $::macro_branch_buffers $sinks]} {
        return [dict get $::macro_branch_buffers $sinks]
    }
    return BUFx4_ASAP7_75t_L
}

foreach port {core_clk cfg_clk} {
    set by_macro [dict create]
    foreach sink $macro_sinks {
        lassign $sink sink_port iterm macro
        if {$sink_port eq $port} { dict lappend by_macro $macro $iterm }
    }
    if {![dict size $by_macro]} continue

    set root_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set root_net [[$root_buffer findITerm Y] getNet]
    set iterms [concat {*}[dict values $by_macro]]
    foreach iterm $iterms { $iterm connect $root_net }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [sta_pins $iterms] \
        -location [pin_location $iterms] -buffer_name macro_clk_trunk -net_name macro_clk_trunk
    dict for {macro macro_iterms} $by_macro {
        insert_buffer -buffer_cell [macro_buffer [llength $macro_iterms]] -load_pins [sta_pins $macro_iterms] \
            -location [pin_location $macro_iterms] -buffer_name macro_clkbuf -net_name macro_clk
    }
    puts "cts: [dict size $by_macro] macros on a branch from [$root_net getName]"
}
dict for {gate pins} $gates { $gate setDoNotTouch 1 }
estimate_parasitics -placement

# Mean latency at the clock pins of registers, at the slow corner
proc mean_latency {cells} {
    set sum 0.0
    foreach cell $cells {
        set pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $cells]}]
}

# Crossing registers
set core_registers [dict create]
foreach cell [all_registers -clock core_clk -cells] { dict set core_registers [get_full_name $cell] $cell }
set crossing [dict create]
foreach pin [concat \
        [get_fanout -from [all_registers -clock cfg_clk -output_pins] -endpoints_only] \
        [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_registers $name]} { dict set crossing $name [dict get $core_registers $name] }
}
set core_crossing [dict values $crossing]
set cfg_registers [all_registers -clock cfg_clk -cells]

# cfg_clk delay
# The cfg tree is small and has about half the latency of core_clk's.
# Buffers after its port bring the cfg registers level with the core
# registers that they exchange data with, so that the crossings, timed
# as single-cycle paths, lose no setup time and need no hold buffers.
set core_mean [mean_latency $core_crossing]
set cfg_mean [mean_latency $cfg_registers]
puts [format "cts: %d crossing core registers at %.1f ps, %d cfg registers at %.1f ps" \
    [llength $core_crossing] $core_mean [llength $cfg_registers] $cfg_mean]

set cfg_y [ord::dbu_to_microns [lindex [[$block findBTerm cfg_clk] getFirstPinLocation] 2]]
set cfg_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 2.0}]
set step 0.0
while {$core_mean - $cfg_mean > $step / 2} {
    set before $cfg_mean
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports cfg_clk]] \
        -location [list $cfg_x $cfg_y] -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    estimate_parasitics -placement
    set cfg_mean [mean_latency $cfg_registers]
    set step [expr {$cfg_mean - $before}]
}
puts [format "cts: cfg registers now at %.1f ps" $cfg_mean]

# Macro clock delay
# The branch clocks the x copies and the FIFO ahead of the registers, which
# the address and enable paths from the stall copies into the macros pay
# for, while the read paths out of them have time to spare. Buffers ahead
# of the branch's trunk bring the macros to 30 ps before the registers'
# mean arrival, gate delay included, which keeps the 50 ps hold time of
# their inputs covered by the clock-to-output of the launching registers.
set core_registers [lsearch -all -inline -not -glob [lmap cell [all_registers -clock core_clk -cells] { get_full_name $cell }] *u_macro]
set core_mean [mean_latency [get_cells $core_registers]]
proc macro_mean {} {
    set sum 0.0
    foreach pin [sta_pins $::macro_clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $::macro_clock_pins]}]
}
set macro_lead 30.0
set macro_mean [macro_mean]
set trunk [get_pins -of_objects [get_cells macro_clk_trunk*] -filter "direction == input"]
set step 0.0
while {$core_mean - $macro_mean - $macro_lead > $step / 2} {
    set before $macro_mean
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $trunk -buffer_name macro_clk_delay -net_name macro_clk_delay
    estimate_parasitics -placement
    set macro_mean [macro_mean]
    set step [expr {$macro_mean - $before}]
    if {$step <= 0} { error "cts: a delay buffer did not delay the macro clocks" }
}
puts [format "cts: %d core registers at %.1f ps, macros now at %.1f ps" [llength $core_registers] $core_mean $macro_mean]

# A branch can only be delayed here. One that arrives late, as through
# gates too weak for the macro clock pins, would leave that hold time
# uncovered, so the stage stops.
if {$macro_mean > $core_mean - $macro_lead / 2} {
    error [format "cts: the macros are clocked at %.1f ps, less than %.0f ps ahead of the registers at %.1f ps" \
        $macro_mean [expr {$macro_lead / 2}] $core_mean]
}
foreach pin [sta_pins $macro_clock_pins] {
    puts [format "cts: %-50s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
dict for {gate pins} $gates {
    set pin [get_pins [$gate getName]/CLK]
    puts [format "cts: %-50s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Constraints again
# The port delays count from the mean clock arrival, which is known only
# now that the trees are built.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]
# Crossings
# The chip may skew the two clock pins by up to 20 ps against each other,
# so hold between the clocks is repaired with that on top of the 8 ps of
# the constraints. The hand-off constraints keep 8 ps.
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
estimate_parasitics -placement

report_clock_skew -scenes ss
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair
repair_setup_failing
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
report_checks -path_delay min -scenes ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$macro_gates} { report_macro_gates ss ff }
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage cts
