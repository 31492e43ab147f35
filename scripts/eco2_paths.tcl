# Setup and hold slack into the flops that ECO 2 rewires, at one corner and in both modes
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set x_macro [expr {[setting LANES 2] == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} {
    error "eco2_paths: missing $file"
  }
}

# One corner per session
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/$x_macro.lib
set ::clock_tree_built 1
read_db $odb_file
read_spef $spef_file
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene $mode -mode $mode -liberty [lmap lib [get_libs *] { get_name $lib }]
}

# Worst path to each D pin
set file [open $out w]
foreach flop {u_cfg_regs.ctrl_q[0]$_DFF_P_ u_cfg_regs.ctrl_q[1]$_DFF_P_ u_cfg_regs.ctrl_q[2]$_DFF_P_ u_cfg_regs.irq_q$_DFF_P_} {
  set pin [get_pins [string map {[ \\[ ] \\]} $flop]/D]
  foreach mode {func shift} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -scenes $mode -to $pin -path_delay $delay] 0]
      if {$path eq ""} {
        error "eco2_paths: no $delay path to $flop/D in $mode"
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set line [join [list $flop $mode $corner $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]]] \t]
      puts $file $line
      puts "eco2_paths: $line"
    }
  }
}
close $file
