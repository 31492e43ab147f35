# Hand-off views of diaspore_spmm read back as the chip team reads them (OpenROAD)
#
# STEP=abstract reads the LEF abstract beside the routed DEF. STEP=func or
# STEP=shift links the netlist with both Liberty models of the block and
# loads that mode's SDC. Each step is a fresh session and ends in PASS or FAIL.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting STEP abstract]
set views [setting VIEWS build/views]
set def_file [setting DEF build/pd/final/diaspore_spmm.def]
set pin_order_file [setting PIN_ORDER $views/pin_order.txt]
set report_dir [setting REPORT_DIR build/views/read]
set platform $::env(FLOW_HOME)/platforms/asap7
set x_macro [expr {[setting LANES 2] == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]
set top diaspore_spmm

set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "read_views $::step: $message"
  }
}

proc finish {} {
  if {[llength $::failures]} {
    puts "read_views $::step: FAIL, [llength $::failures] problems"
    exit 1
  }
  puts "read_views $::step: PASS"
  exit 0
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
    finish
  }
}

proc microns {value} {
  format %.3f [expr {$value / 1000.0}]
}

file mkdir $report_dir
need $pin_order_file
set order {}
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend order $line }
}
close $file

if {$step eq "abstract"} {
  need $def_file
  need $views/$top.lef

  # Kit, then the routed block, then the abstract as a library cell
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/$x_macro.lef
  read_def $def_file
  read_lef $views/$top.lef

  set block [ord::get_db_block]
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $top]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq ""} {
    fail "the LEF holds no macro $top"
    finish
  }

  # Outline
  set die [$block getDieArea]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[$die xMin] != 0 || [$die yMin] != 0 || $width != [$die xMax] || $height != [$die yMax]} {
    fail "abstract is [microns $width] x [microns $height] um, the die [microns [$die dx]] x [microns [$die dy]] um"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "abstract class is [$master getType], not BLOCK"
  }

  # Signal pins against the routed block's pins
  set south {}
  set supplies {}
  set signal_count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$type in {POWER GROUND}} {
      foreach shape $shapes { dict lappend supplies $name [lindex $shape 0] }
      continue
    }
    incr signal_count
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name is in the abstract but not on the routed block"
      continue
    }
    if {[llength $shapes] != 1} {
      fail "pin $name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $placed] ne [lsort $shapes]} {
      fail "pin $name: abstract $shapes, routed block $placed"
    }
    if {$y0 == 0} {
      if {$layer ne "M5"} { fail "south pin $name is on $layer, not M5" }
      lappend south [list $x0 $name]
    } elseif {$x0 == 0} {
      if {$layer ne "M4"} { fail "west pin $name is on $layer, not M4" }
    } else {
      fail "pin $name at ([microns $x0], [microns $y0]) is on neither the south nor the west edge"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$master findMTerm [$bterm getName]] eq "NULL"} {
      fail "port [$bterm getName] of the routed block has no pin in the abstract"
    }
  }

  # South order
  set placed_order [lmap pair [lsort -integer -index 0 $south] { lindex $pair 1 }]
  if {$placed_order ne $order} {
    fail "south pins in the abstract do not follow the pin-order file ([llength $placed_order] pins, [llength $order] listed)"
  }

  # Supplies
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      fail "supply pin $net is missing"
      continue
    }
    set layers [lsort -unique [dict get $supplies $net]]
    if {$layers ne {M8 M9}} { fail "supply pin $net is on $layers, not on the straps of M8 and M9" }
  }

  # Obstructions cover every macro on the layers it uses, and every routing layer
  set obstructed {}
  foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} { fail "no obstruction on $layer" }
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4} {
      set covered 0
      if {[dict exists $obstructed $layer]} {
        foreach rect [dict get $obstructed $layer] {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} { set covered 1 }
        }
      }
      if {!$covered} { fail "macro [$inst getName] is not under an obstruction on $layer" }
    }
  }

  # Instances of the routed block for the netlist step, without the escapes
  # that the database keeps in hierarchical names
  set file [open $report_dir/def_instances.txt w]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
    puts $file "[string map {\\ {}} [$inst getName]] $master_name"
  }
  close $file
  set file [open $report_dir/def_ports.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $file [string map {\\ {}} [$bterm getName]]
  }
  close $file

  puts "read_views abstract: [microns $width] x [microns $height] um, $signal_count signal pins ([llength $south] south on M5), supplies [dict keys $supplies] on M8 and M9, $macros macros under obstructions"
  finish
}

if {$step ni {func shift}} {
  fail "STEP must be abstract, func or shift"
  finish
}

# Netlist with the kit's slow views, then the block's own models
set sdc_file [setting SDC $views/${top}_$step.sdc]
foreach file [list $views/$top.v $sdc_file $views/${top}_ss.lib $views/${top}_ff.lib \
                  $report_dir/def_instances.txt $report_dir/def_ports.txt] {
  need $file
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/$x_macro.lib
read_verilog $views/$top.v
link_design $top

# Same instances and ports as the routed DEF
set netlist {}
foreach cell [get_cells *] {
  lappend netlist "[get_full_name $cell] [get_property $cell ref_name]"
}
set file [open $report_dir/def_instances.txt]
set routed [split [string trim [read $file]] \n]
close $file
set netlist [lsort $netlist]
set routed [lsort $routed]
set netlist_only 0
set routed_only 0
set routed_set [dict create]
foreach entry $routed { dict set routed_set $entry 1 }
set netlist_set [dict create]
foreach entry $netlist { dict set netlist_set $entry 1 }
foreach entry $netlist {
  if {![dict exists $routed_set $entry]} {
    incr netlist_only
    if {$netlist_only <= 5} { fail "instance only in the netlist: $entry" }
  }
}
foreach entry $routed {
  if {![dict exists $netlist_set $entry]} {
    incr routed_only
    if {$routed_only <= 5} { fail "instance only in the DEF: $entry" }
  }
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set file [open $report_dir/def_ports.txt]
set routed_ports [lsort [split [string trim [read $file]] \n]]
close $file
if {$ports ne $routed_ports} {
  fail "the netlist has [llength $ports] ports, the DEF [llength $routed_ports], or their names differ"
}

# Both models have every port
foreach corner {ss ff} {
  read_liberty $views/${top}_$corner.lib
  set model_ports [lsort [lmap pin [get_lib_pins ${top}_$corner/$top/*] { get_name $pin }]]
  set missing [lmap port $ports { expr {$port in $model_ports ? [continue] : $port} }]
  set extra [lmap pin $model_ports { expr {$pin in $ports ? [continue] : $pin} }]
  if {[llength $missing]} { fail "the $corner model lacks [llength $missing] ports, first [lindex $missing 0]" }
  if {[llength $extra]} { fail "the $corner model has [llength $extra] ports the netlist lacks, first [lindex $extra 0]" }
}

# Constraints, in which an object that matches nothing is only a warning
with_output_to_variable messages { read_sdc $sdc_file }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found} $line]} { fail "the $step constraints name a missing object: $line" }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[lsort $clocks] ne {cfg_clk core_clk}} {
  fail "the $step constraints define the clocks $clocks"
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set lines [lsearch -all -inline -regexp [split $unconstrained \n] {\S}]
if {[llength $lines]} {
  fail "check_setup reports [llength $lines] lines on unconstrained endpoints, first: [lindex $lines 0]"
}

puts "read_views $step: [llength $netlist] instances and [llength $ports] ports as in the DEF, both models have every port, clocks $clocks"
finish
