# Worst setup path into every endpoint of a layout stage, sorted into classes
# FLOW_SETTINGS and FLOW_BUILD name the release and the run as for a
# stage, and STAGE the database. PARASITICS is placement, global_route or
# an extracted SPEF file, CLOCKS is ideal or propagated, and OUT is the
# report.
source flow/stages/setup.tcl

set stage $::env(STAGE)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} { set ::clock_tree_built 1 }
load_stage $stage
if {$propagated} { set_propagated_clock [all_clocks] }
switch -glob -- $::env(PARASITICS) {
    global_route { estimate_parasitics -global_routing }
    placement { estimate_parasitics -placement }
    *.spef { read_spef $::env(PARASITICS) }
    default { error "path_classes: PARASITICS must be placement, global_route or a SPEF file" }
}

# Classes, first match wins
# Each rule is a class name, a pattern on the startpoint and one on the
# endpoint (instance or port names).
set rules {
    {"crossing cfg_clk to core_clk"          CROSS_CFG_CORE  *}
    {"crossing core_clk to cfg_clk"          CROSS_CORE_CFG  *}
    {"port in: res_ready, fill_valid to stall copies"  {res_ready fill_valid}  *}
    {"port in: fill bus"                     {fill_data*}    *}
    {"port in: nonzero stream"               {nz_*}          *}
    {"port in: AXI"                          {axi_* cfg_rst_n} *}
    {"port in: core reset"                   {core_rst_n}    *}
    {"port in: scan"                         {scan_*}        *}
    {"port out: result"                      *               {res_*}}
    {"port out: ready"                       *               {nz_ready fill_ready}}
    {"port out: AXI and irq"                 *               {axi_* irq}}
    {"port out: scan"                        *               {scan_out*}}
    {"x copies' clock gate enables"          *               {u_xtile.g_copy*.u_ram.u_gate*}}
    {"FIFO macros' clock gate enables"       *               {u_nz_fifo.g_word*.u_ram.u_gate*}}
    {"FIFO head slots' clock gate enables"   *               {u_nz_fifo.g_head*.u_gate_slot*}}
    {"clock gate enables"                    *               ICG}
    {"SRAM and FIFO macro inputs"            *               MACRO}
    {"SRAM read into x data register"        MACRO           {u_xtile.*}}
    {"FIFO read"                             MACRO           *}
    {"FIFO head multiplexer into the capture register" {u_nz_fifo.read_slot_q* u_nz_fifo.head_data_q*} {u_nz_fifo.capture_data_q*}}
    {"FIFO head register inputs"             *               {u_nz_fifo.head_data_q*}}
    {"multiplier stage 1"                    *               {*u_mul.s1_*}}
    {"multiplier stages 2 to 4"              *               {*u_mul.*}}
    {"result register inputs (row, mask, data)" *            {u_datapath.u_result.*}}
    {"stall fan-out"                         {u_stall.*}     *}
    {"stall copies, from the reset and the stall terms" *   {u_stall.*}}
    {"issue stage into x address"            {u_issue.*}     {u_xtile.*}}
    {"fill path into x copies"               {u_xtile.fill*} *}
    {"x data into the multipliers"           {u_xtile.*}     *}
    {"accumulator"                           *               {u_datapath.u_accum.*}}
    {"segmented scan"                        *               {u_datapath.g_scan*}}
}

# A port's name has no slash, and get_cells gives it the top instance.
proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

proc object_name {pin} {
    if {[is_port $pin]} { return [get_full_name $pin] }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc kind {pin} {
    if {[is_port $pin]} { return port }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} { return ICG }
    if {[string match fake* $master]} { return MACRO }
    return cell
}

proc matches {patterns name kind} {
    foreach pattern $patterns {
        if {$pattern eq $kind || [string match $pattern $name]} { return 1 }
    }
    return 0
}

proc classify {start_pin end_pin start_clock end_clock} {
    set start [object_name $start_pin]
    set end [object_name $end_pin]
    set start_kind [kind $start_pin]
    set end_kind [kind $end_pin]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        set cross [expr {$start_clock eq "cfg_clk" ? "CROSS_CFG_CORE" : "CROSS_CORE_CFG"}]
    } else {
        set cross none
    }
    foreach rule $::rules {
        lassign $rule name from to
        if {[string match CROSS* $from]} {
            if {$from eq $cross} { return $name }
            continue
        }
        if {$from ne "*" && ![matches $from $start $start_kind]} continue
        if {[string match {port in*} $name] && $start_kind ne "port"} continue
        if {[string match {port out*} $name] && $end_kind ne "port"} continue
        if {$to ne "*" && ![matches $to $end $end_kind]} continue
        return $name
    }
    set parts [split $end .]
    return "other: [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]"
}

# Launch time, logic and wire delay of a path: an arc into a cell's output
# pin is logic, one into an input pin or a port is wire. The launch time
# is the arrival at the first point: the input delay of a port, the clock
# latency at a register, or a macro's clock-to-output.
proc shares {path_end} {
    set logic 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous eq ""} {
            set launch $arrival
        } else {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![is_port $pin]} {
                set logic [expr {$logic + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    return [list $launch $logic $wire]
}

set period [get_property [get_clocks core_clk] period]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < 1000} { error "path_classes: only [llength $ends] endpoints timed" }

set classes [dict create]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set class [classify $start_pin $end_pin [get_name $start_clock] [get_name $end_clock]]
    if {![dict exists $classes $class]} {
        lassign [shares $path_end] launch logic wire
        dict set classes $class [dict create worst $slack count 0 near 0 failing 0 launch $launch logic $logic wire $wire \
            start [get_full_name $start_pin] end [get_full_name $end_pin]]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} { incr failing }
        if {$slack < 0.05 * $period} { incr near }
    }
}

set out [open $::env(OUT) w]
puts $out [format "# %s, stage %s, %s clocks, %s parasitics, core_clk %.0f ps" \
    [file dirname $::pd] $stage $::env(CLOCKS) $::env(PARASITICS) $period]
puts $out "# class\tendpoints\tfailing\twithin_5pct\tworst_ps\tlaunch_ps\tlogic_ps\twire_ps\tworst_start\tworst_end"
foreach class [lsort -command {apply {{a b} {
        expr {[dict get $::classes $a worst] < [dict get $::classes $b worst] ? -1 : 1}}}} [dict keys $classes]] {
    dict with classes $class {
        puts $out [format "%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $class $count $failing $near $worst $launch $logic $wire $start $end]
    }
}
close $out
puts "path_classes: [dict size $classes] classes over [llength $ends] endpoints"
