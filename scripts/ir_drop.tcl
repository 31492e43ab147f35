# Static IR drop of the final layout at the activity of the workload run

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict message} {
  puts "ir_drop: $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# The kit's extraction rules hold one process corner, and the flow writes
# those parasitics under the slow corner's name.
set def_file [setting DEF build/pd/final/diaspore_spmm.def]
set spef_file [setting SPEF build/pd/final/diaspore_spmm_ss.spef]
set sdc_file [setting SDC constraints/func.sdc]
set vcd_file [setting VCD build/ir/workload.vcd]
set vcd_scope [setting VCD_SCOPE ir_drop_tb/bench/dut]
set limit [setting LIMIT_PCT 3]
set min_annotated [setting MIN_ANNOTATED_PCT 95]
set out [setting OUT build/ir]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

foreach {name value} [list LIMIT_PCT $limit MIN_ANNOTATED_PCT $min_annotated] {
  if {![string is double -strict $value] || $value <= 0 || $value > 100} {
    finish FAIL "$name must be a percentage above 0, not '$value'"
  }
}
foreach file [list $def_file $spef_file $sdc_file $vcd_file] {
  if {![file isfile $file]} {
    finish FAIL "missing $file"
  }
}

# Power of each SRAM macro in mW, on top of its Liberty power
# The specification counts a 256x32 and a 128x64 macro at 2 mW each. At
# LANES = 2 the x copies are 256x64, which hold the bits of two 256x32
# macros, so we count them at 4 mW. The grid analysis adds an instance
# power to the power that Liberty gives the macro, and the sign-off command
# adds such figures in the same way.
set macro_mw {fakeregfile_128x64 2.0 fakeram7_256x32 2.0 fakeram_256x64 4.0}
# A release at another clock names its macros' power here, as in its limits.
if {[info exists ::env(MACRO_MW)]} { set macro_mw [dict merge $macro_mw $::env(MACRO_MW)] }

# A Tcl error anywhere below still ends in a FAIL line.
if {[catch {
  set_thread_count 8

  # Window of the VCD, from its first and last time stamps
  set channel [open $vcd_file]
  set first ""
  while {[gets $channel line] >= 0} {
    regexp {^\$timescale\s+([0-9]+)\s*([munpf]?s)} $line -> scale unit
    if {[regexp {^#([0-9]+)} $line -> first]} {
      break
    }
  }
  seek $channel [expr {max(0, [file size $vcd_file] - 65536)}]
  set stamps [regexp -all -inline -line {^#([0-9]+)} [read $channel]]
  close $channel
  set last [lindex $stamps end]
  if {![info exists unit] || $first eq "" || $last eq "" || $last <= $first} {
    finish FAIL "$vcd_file has no time scale or no span of time"
  }
  set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
  puts [format "ir_drop: VCD window %.1f to %.1f ns" [expr {$first * $scale * $unit_ns}] \
    [expr {$last * $scale * $unit_ns}]]

  # Kit and macro views at the typical corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [dict keys $macro_mw] {
    read_lef $platform/lef/$macro.lef
  }

  set supply_volts {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      set path $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_$date.lib
      if {![file exists $path]} {
        append path .gz
      }
      read_liberty $path
      set channel [open $path rb]
      if {[string match *.gz $path]} {
        zlib push gunzip $channel
      }
      set head [read $channel 8192]
      close $channel
      if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts]} {
        finish FAIL "no nom_voltage in $path"
      }
      lappend supply_volts $volts
    }
  }
  set supply_volts [lsort -unique -real $supply_volts]
  if {[llength $supply_volts] != 1} {
    finish FAIL "the typical cell libraries disagree on the supply: $supply_volts V"
  }
  foreach macro [dict keys $macro_mw] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Layout, constraints, parasitics and activity
  read_def $def_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  read_vcd -scope $vcd_scope $vcd_file

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set pin_count 0
  set vcd_count 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
      incr pin_count $count
      if {$origin eq "vcd"} {
        set vcd_count $count
      }
    }
  }
  if {$pin_count == 0} {
    finish FAIL "no pin needs an activity: $annotation"
  }
  set annotated [expr {100.0 * $vcd_count / $pin_count}]
  puts [format "ir_drop: activity of %d of %d pins (%.1f%%) from %s" $vcd_count $pin_count $annotated $vcd_file]
  if {$annotated < $min_annotated} {
    finish FAIL [format "only %.1f%% of the pins have an activity from %s, below %s%%" $annotated $vcd_file $min_annotated]
  }

  # Power
  sta::redirect_string_begin
  report_power -format json
  set power_json [sta::redirect_string_end]
  package require json
  set groups [json::json2dict $power_json]
  set total_mw [expr {1e3 * [dict get $groups Total total]}]
  set macro_liberty_mw [expr {1e3 * [dict get $groups Macro total]}]
  report_power > $out/power.rpt

  set block [ord::get_db_block]
  set stated_mw 0.0
  set macro_counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $macro_mw $name]} {
      finish FAIL "no power figure for macro $name ([$inst getName])"
    }
    set power [dict get $macro_mw $name]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set stated_mw [expr {$stated_mw + $power}]
    dict incr macro_counts $name
  }
  set counts [join [lmap {name count} $macro_counts {format "%d %s at %.1f mW" $count $name [dict get $macro_mw $name]}] ", "]
  puts [format "ir_drop: power %.1f mW at %.2f V: cells %.1f mW, macros %.1f mW by Liberty and %.1f mW stated (%s)" \
    [expr {$total_mw + $stated_mw}] $supply_volts [expr {$total_mw - $macro_liberty_mw}] $macro_liberty_mw \
    $stated_mw $counts]

  # Grid resistance
  # The kit's technology LEF has no resistance, and the platform's RC table
  # leaves M8 and M9 too low to analyze (PSM-0021). They get the value that
  # the sign-off command uses, 0.4 ohm a square at the minimum width.
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01

  # Feed points
  # Each net is fed over its block pins on their highest layer only, as in
  # sign-off, so the pin shapes on lower layers are removed in this session.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      finish FAIL "no net $net_name in $def_file"
    }
    set boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getRoutingLevel] $box]
        }
      }
    }
    if {[llength $boxes] == 0} {
      finish FAIL "$net_name has no block pins"
    }
    set top_level [lindex [lsort -integer -index 0 $boxes] end 0]
    set kept 0
    foreach entry $boxes {
      lassign $entry level box
      if {$level < $top_level} {
        odb::dbBox_destroy $box
      } else {
        incr kept
      }
    }
    puts "ir_drop: $net_name fed over $kept pin shapes on [[[$block getTech] findRoutingLayer $top_level] getName]"
  }

  # Static drop of each rail
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set worst_pct 0.0
  foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
    set voltage_file $out/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    # Worst node of the voltage map (instance, pin, layer, x, y, volts)
    set channel [open $voltage_file]
    gets $channel
    set worst_drop -1.0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields end]
      set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst_fields $fields
      }
    }
    close $channel
    if {$worst_drop < 0} {
      finish FAIL "$voltage_file holds no node"
    }
    lassign [lrange $worst_fields end-4 end] pin layer x y
    set instance [join [lrange $worst_fields 0 end-5] ,]
    set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
    set worst_pct [expr {max($worst_pct, $drop_pct)}]
    puts [format "ir_drop: %s worst drop %.2f mV (%.2f%% of %.2f V) at (%.2f, %.2f) um, pin %s/%s" \
      $net_name [expr {1e3 * $worst_drop}] $drop_pct $supply_volts $x $y $instance $pin]
  }
} error]} {
  finish FAIL "error: $error"
}

if {$worst_pct > $limit} {
  finish FAIL [format "worst drop %.2f%% over the limit of %s%%" $worst_pct $limit]
}
finish PASS [format "worst drop %.2f%% within %s%%" $worst_pct $limit]
