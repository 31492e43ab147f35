# Slack of the paths between core_clk and cfg_clk on the final layout at one corner (OpenROAD)
#
# The integration notes give the chip a skew budget between the two clock
# pins. Every crossing path must keep at least that much setup and hold slack
# beyond the SDC's uncertainty, or the budget is not covered.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {corner verdict message} {
  puts "crossing_slack $corner: $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner [setting CORNER SS]
set budget_ps [setting PIN_SKEW_PS 20]
set odb_file [setting ODB build/pd/finish/diaspore_spmm.odb]
set spef_file [setting SPEF build/pd/final/diaspore_spmm_[string tolower $corner].spef]
set sdc_file [setting SDC constraints/func.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7
set x_macro [expr {[setting LANES 2] == 2 ? "fakeram_256x64" : "fakeram7_256x32"}]

if {$corner ni {SS FF}} {
  finish $corner FAIL "CORNER must be SS or FF"
}
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    finish $corner FAIL "missing $file"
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
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

# Worst path each way, setup and hold
set worst {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} {
      finish $corner FAIL "no $delay path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "crossing_slack %s: %s to %s %s slack %.1f ps, %s to %s" $corner $from $to $check $slack \
              [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}

if {$worst < $budget_ps} {
  finish $corner FAIL [format "worst crossing slack %.1f ps is below the pin skew budget of %s ps" $worst $budget_ps]
}
finish $corner PASS [format "worst crossing slack %.1f ps covers the pin skew budget of %s ps" $worst $budget_ps]
