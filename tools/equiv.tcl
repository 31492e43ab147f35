#!/usr/bin/env tclsh
# Equivalence of a netlist of the flow with the RTL, run from the project root

set options [dict create -netlist build/pd/place/diaspore_spmm.v -synth build/synth -out build/equiv/place -rtl rtl]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr "equiv: unknown option $name"
        exit 1
    }
    dict set options $name $value
}
set netlist [dict get $options -netlist]
set stages [dict get $options -synth]/stages

set top diaspore_spmm

# Lanes as the build sets them, else as the package sets them
if {[info exists env(LANES)]} {
    set lanes $env(LANES)
} else {
    set file [open [dict get $options -rtl]/diaspore_pkg.sv]
    regexp {`define\s+DIASPORE_LANES\s+(\d+)} [read $file] -> lanes
    close $file
}
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 4}]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 1200}]
# The control rule (glitches on clocks and resets, crossings) is off unless
# EQUIV_CONTROL_RULE=on asks for it.
set control_rule [expr {[info exists env(EQUIV_CONTROL_RULE)] ? $env(EQUIV_CONTROL_RULE) : "off"}]
if {$control_rule ni {on off}} {
    puts stderr "equiv: EQUIV_CONTROL_RULE must be on or off, not $control_rule"
    exit 1
}
# EQUIV_RESET=on names both resets to the checker, held for four ticks.
# The data registers have no reset, so they may then take any value that
# the reset leaves them.
set reset_lines ""
if {[info exists env(EQUIV_RESET)] && $env(EQUIV_RESET) eq "on"} {
    set reset_lines "reset: {core_rst_n: 0, cfg_rst_n: 0}\nreset_cycles: 4\nunset_registers: chosen_after_reset\n"
}

proc fail {message} {
    puts stderr "equiv: FAIL, $message"
    exit 1
}

# Inputs
foreach file [list $netlist $stages/hints.lec] {
    if {![file exists $file]} { fail "$file is missing (run synthesis and placement first)" }
}

# The checker refuses a path through a symbolic link and inputs that lie
# in its own working folder, so it runs in the real folder with the inputs
# one level below.
file mkdir [dict get $options -out]
set run [exec realpath [dict get $options -out]]
set stages [exec realpath $stages]
foreach old [glob -nocomplain -directory $run inputs job.yaml reference.log equiv.out report.json eqcheck.log eqcheck.work.*] {
    file delete -force $old
}
file mkdir $run/inputs

# Libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Both x macros are given, so that a netlist built at the other LANES is
# compared and found unequal rather than refused.
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib

# Reference from the RTL
# The SRAM macros and the clock gate cells stay instances of their
# Liberty cells. scan_out is tied low in the RTL and carries the chains in
# the netlist, so it is taken off both sides.
set rtl [dict get $options -rtl]
set sources [concat $rtl/diaspore_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl/*.sv] $rtl/diaspore_pkg.sv]]]
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
if {[catch {exec gatesyn ref --top $top {*}$lib_words -D DIASPORE_LANES=$lanes \
        --remove-port scan_out --threads $threads \
        --findings $run/inputs/reference.findings \
        -o $run/inputs/reference.v {*}$sources >& $run/reference.log}]} {
    fail "the reference was not written, see $run/reference.log"
}

# Netlist without scan_out
# Cells without connections (tap cells) are dropped too, because they
# carry no logic and have no Liberty view.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module $top\\s*\\((\[^)\]*)\\);" $text -> port_range]} {
    fail "no module $top in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$port_range] ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} { lappend ports $port }
}
set text [string replace $text {*}$port_range [join $ports ",\n    "]]
set kept {}
set dropped 0
# scan_out stays as an inner wire, so that the buffers that drive it keep
# a declared load.
foreach line [split $text \n] {
    if {[regexp {^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;.*)$} $line -> indent rest]} {
        lappend kept "${indent}wire$rest"
        incr dropped
        continue
    }
    if {[regexp {^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\);\s*$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set file [open $run/inputs/netlist.v w]
puts -nonewline $file [join $kept \n]
close $file
puts "equiv: $netlist, $dropped lines of scan_out and tap cells dropped"

# Job
set file [open [file dirname [info script]]/equiv.yaml.in]
set job [read $file]
close $file
set quoted {}
foreach library $libraries { lappend quoted '$library' }
set job [string map [list @TOP@ $top @LIBERTY@ [join $quoted ", "] @STAGES@ $stages \
    @THREADS@ $threads @BUDGET@ $budget @CONTROL_RULE@ $control_rule @RESET@\n $reset_lines] $job]
set file [open $run/job.yaml w]
puts -nonewline $file $job
close $file

# Check
# The outer time limit only catches a checker that overruns its own
# budget, which then counts as a failure.
cd $run
set start [clock milliseconds]
set status [catch {exec timeout [expr {$budget + 300}] eqcheck --config job.yaml >& equiv.out} message result]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
    set code -1
    lassign [dict get $result -errorcode] kind pid child_code
    if {$kind eq "CHILDSTATUS"} { set code $child_code }
}
set peak_mb 0
if {[file exists report.json]} {
    set file [open report.json]
    regexp {"peak_rss_mb":\s*(\d+)} [read $file] -> peak_mb
    close $file
}
set summary [format "%.0f s, peak %.2f GB, %d threads, control rule %s" $seconds [expr {$peak_mb / 1024.0}] $threads $control_rule]

switch -- $code {
    0 {
        puts "equiv: PASS, $netlist equals the RTL ($summary)"
        exit 0
    }
    1 { set reason "not equivalent" }
    2 { set reason "no answer (inconclusive, or over the budget)" }
    3 { set reason "the netlist was refused" }
    4 { set reason "the job, a library or the reference was refused" }
    124 { set reason "stopped after the outer time limit" }
    default { set reason "the checker could not run (exit $code)" }
}
set file [open equiv.out]
puts [join [lrange [split [string trimright [read $file]] \n] end-19 end] \n]
close $file
fail "$reason ($summary), see $run/equiv.out and $run/report.json"
