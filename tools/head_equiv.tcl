#!/usr/bin/env tclsh
# Equivalence of a head mutant of nz_fifo with 4.0's RTL at its ports, run from the project root

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tools/head_equiv.tcl MUTANT|none"
    exit 1
}
set mutant [lindex $argv 0]
set rtl build/lowpower/src/rtl
set top nz_fifo
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 4}]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 1100}]
set reset [expr {[info exists env(EQUIV_RESET)] && $env(EQUIV_RESET) eq "on"}]

proc fail {message} {
    puts stderr "head_equiv: FAIL, $message"
    exit 1
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Run folder
# The checker refuses a path through a symbolic link and inputs in its
# own working folder, so the inputs go one level below the real folder.
set out build/head_equiv/$mutant[expr {$reset ? "_reset" : ""}]
file delete -force $out
file mkdir $out/inputs $out/rtl
set run [exec realpath $out]

# Mutated copy
set sources {}
foreach name {diaspore_pkg.sv nz_fifo.sv fifo_ram.sv clock_gate.sv} {
    if {![file exists $rtl/$name]} { fail "$rtl/$name is missing (run make lowpower_src first)" }
    file copy $rtl/$name $run/rtl/$name
    lappend sources $run/rtl/$name
}
if {$mutant ne "none"} {
    set found 0
    foreach line [split [slurp tests/unit/head_mutants.tsv] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne $mutant} continue
        lassign $fields -> source -> text replacement
        set found 1
    }
    if {!$found} { fail "no mutant $mutant in tests/unit/head_mutants.tsv" }
    if {![file exists $run/rtl/$source]} { fail "$mutant edits $source, which is not part of $top" }
    set original [slurp $run/rtl/$source]
    set count [regsub -all ***=$text $original {} ->]
    if {$count != 1} { fail "the text of $mutant occurs $count times in $source, not once" }
    set start [string first $text $original]
    spill $run/rtl/$source [string replace $original $start [expr {$start + [string length $text] - 1}] $replacement]
}

# Libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

# Reference from 4.0's RTL
# The macros and clock gates stay instances of their Liberty cells.
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
set reference_sources [lmap name {diaspore_pkg.sv nz_fifo.sv fifo_ram.sv clock_gate.sv} { file join $rtl $name }]
if {[catch {exec gatesyn ref --top $top {*}$lib_words -D DIASPORE_LANES=2 --threads $threads \
        --findings $run/inputs/reference.findings \
        -o $run/inputs/reference.v {*}$reference_sources >& $run/reference.log}]} {
    fail "the reference was not written, see $out/reference.log"
}

# Netlist of the copy
# As tools/synth.tcl, at 1.0 ns with no constraint file. The always-enabled
# read gate of fifo_read_gate_open is kept only because of set_dont_touch.
set commands [list "set_thread_count $threads"]
foreach library $libraries { lappend commands "read_liberty $library" }
lappend commands \
    "set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}" \
    "set_tie_cells -per_port" \
    "read_rtl -top $top -define DIASPORE_LANES=2 $sources" \
    "set_register_policy keep" \
    "set_keep_registers" \
    "set_design_rules -same_polarity" \
    "set_dont_touch \[get_cells -hierarchical *u_icg\]" \
    "synthesize -effort medium -period 1000 -stages $run/stages" \
    "write_netlist $run/inputs/netlist.v"
if {[catch {exec gatesyn -e [join $commands \n] >& $run/synth.log}]} {
    fail "synthesis failed, see $out/synth.log"
}

# Job
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [list \
    "input_paths:" \
    "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]" \
    "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join $quoted ", "]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \['clk'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}"]
# A reset that is named is held for four ticks, and the registers that it
# does not set may then take any value.
if {$reset} {
    lappend job "reset: {rst: 1}" "reset_cycles: 4" "unset_registers: chosen_after_reset"
}
lappend job "hints: \['$run/stages'\]" "threads: $threads" "budget_wall_s: $budget" \
    "report_json: 'report.json'" "log_file: 'eqcheck.log'"
spill $run/job.yaml [join $job \n]\n

# Check
cd $run
set start [clock milliseconds]
set status [catch {exec timeout [expr {$budget + 100}] eqcheck --config job.yaml >& equiv.out} message result]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
    set code -1
    lassign [dict get $result -errorcode] kind pid child_code
    if {$kind eq "CHILDSTATUS"} { set code $child_code }
}
set peak_mb 0
if {[file exists report.json]} {
    regexp {"peak_rss_mb":\s*(\d+)} [slurp report.json] -> peak_mb
}
set summary [format "%s, reset %s, exit %d, %.0f s, peak %.2f GB, %d threads" \
    $mutant [expr {$reset ? "named" : "not named"}] $code $seconds [expr {$peak_mb / 1024.0}] $threads]
puts [join [lrange [split [string trimright [slurp equiv.out]] \n] end-9 end] \n]
switch -- $code {
    0 {
        puts "head_equiv: PASS, proved equal to 4.0's $top ($summary)"
        exit 0
    }
    1 { set reason "not equivalent" }
    2 { set reason "no answer (inconclusive, or over the budget)" }
    3 { set reason "the netlist was refused" }
    4 { set reason "the job, a library or the reference was refused" }
    124 { set reason "stopped after the outer time limit" }
    default { set reason "the checker could not run" }
}
fail "$reason ($summary), see $out/equiv.out"
