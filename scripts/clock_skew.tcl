# Clock skew of core_clk on the final layout at one corner (OpenROAD)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {corner verdict message} {
  puts "clock_skew $corner: $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner [setting CORNER SS]
set clock_name [setting CLOCK core_clk]
set limit [setting SKEW_LIMIT_PS 80]
set def_file [setting DEF build/pd/final/diaspore_spmm.def]
set spef_file [setting SPEF build/signoff/diaspore_spmm/parasitics/$corner.spef]
set sdc_file [setting SDC constraints/func.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7

if {$corner ni {SS FF}} {
  finish $corner FAIL "CORNER must be SS or FF"
}
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    finish $corner FAIL "missing $file"
  }
}

# A Tcl error anywhere below still ends in a FAIL line.
if {[catch {
  # Kit and macro views
  set macros {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The macros have a typical view only, which stands in at both corners.
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Layout, constraints and parasitics
  read_def $def_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
    finish $corner FAIL "time unit is not 1 ps"
  }
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    finish $corner FAIL "no clock $clock_name in $sdc_file"
  }

  # Sinks: register clock pins, with the macros apart
  set macro_pins {}
  set register_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      if {$pin ni $macro_pins} {
        lappend macro_pins $pin
      }
    }
  }
  if {[llength $register_pins] == 0} {
    finish $corner FAIL "no register clocked by $clock_name"
  }

  # A tree that was never built still times with a skew near zero, so its
  # leaf nets are checked for fanout and the clock nets for parasitics.
  set widest 0
  set widest_net ""
  foreach net [get_nets -of_objects $register_pins] {
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [get_full_name $net]
    }
  }
  set register_names [lmap pin $register_pins {get_full_name $pin}]
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
  set on_root 0
  foreach iterm [[$port getNet] getITerms] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$name in $register_names} {
      incr on_root
    }
  }
  if {$on_root > 0} {
    finish $corner FAIL "clock tree not built: $on_root clock pins on the $clock_name port net"
  }
  if {$widest > 64} {
    finish $corner FAIL "clock tree not built: $widest_net drives $widest clock pins"
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      lappend unannotated $driver
    }
  }
  set source_name [get_full_name [get_property $clock sources]]
  if {$source_name in $unannotated} {
    finish $corner FAIL "clock net of port $source_name has no parasitics in $spef_file"
  }
  foreach driver [get_pins -quiet -hierarchical * -filter "direction == output && is_clock"] {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[get_full_name $driver] in $unannotated && [llength $loads] > 0} {
      finish $corner FAIL "clock net of [get_full_name $driver] has no parasitics in $spef_file"
    }
  }

  # Arrival of the rising edge at every sink
  set arrivals {}
  foreach pin $register_pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set skew [expr {$latest - $earliest}]

  puts [format "%s at %s: %d register clock pins, arrival %.1f to %.1f ps, skew %.1f ps, limit %s ps" \
    $clock_name $corner [llength $arrivals] $earliest $latest $skew $limit]
  set sum 0.0
  foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
  puts [format "%s at %s: mean arrival %.1f ps" $clock_name $corner [expr {$sum / [llength $arrivals]}]]
  puts "earliest:"
  foreach entry [lrange $arrivals 0 4] {
    puts [format "  %8.1f  %s" {*}$entry]
  }
  puts "latest:"
  foreach entry [lreverse [lrange $arrivals end-4 end]] {
    puts [format "  %8.1f  %s" {*}$entry]
  }
  puts "macros (not in the skew):"
  foreach pin $macro_pins {
    puts [format "  %8.1f  %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }

  if {$skew > $limit} {
    finish $corner FAIL [format "skew %.1f ps over %s ps" $skew $limit]
  }
  finish $corner PASS [format "skew %.1f ps within %s ps" $skew $limit]
} error]} {
  finish $corner FAIL "error: $error"
}
