# Leaf nets of the spare map at one corner
#
# The SS run picks, for each group and clock, the ungated leaf net whose
# nearest clock pin of a register or clock gate lies closest to the group's grid point, and
# takes the late arrival there. The FF run takes the early arrival at the
# same pin and writes the map.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SETTINGS)
set final $::env(FLOW_BUILD)/final

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/$x_macro.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/$x_macro.lib
read_def $final/diaspore_spmm.def
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $final/diaspore_spmm_[string tolower $corner].spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spare cells and grid points
set cells {}
set points [dict create]
set file [open $::env(FLOW_BUILD)/pd/finish/spare_cells.tsv]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lappend cells $line
    lassign [split $line \t] kind name master group grid_x grid_y
    dict set points $group [list $grid_x $grid_y]
}
close $file

proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    if {$::corner eq "SS"} {
        return [expr {[get_property $pin arrival_max_rise] / 1000.0}]
    }
    return [expr {[get_property $pin arrival_min_rise] / 1000.0}]
}

if {$corner eq "SS"} {
    # Ungated leaf nets
    # From each clock port down through buffers and inverters, stopping at
    # clock gates. A net is a leaf when it reaches the clock pins of
    # registers or clock gates.
    set leaves {}
    foreach clock {core_clk cfg_clk} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                } elseif {[regexp {^(SDF|DFF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $inst
                }
            }
            if {[llength $sinks] > 0} {
                lappend leaves [list $clock [$net getName] $sinks]
            }
        }
    }

    set out [open $final/leaves_ss.tsv w]
    dict for {group point} $points {
        lassign $point grid_x grid_y
        foreach clock {core_clk cfg_clk} {
            set best {}
            foreach leaf $leaves {
                lassign $leaf leaf_clock net sinks
                if {$leaf_clock ne $clock} continue
                foreach inst $sinks {
                    lassign [centre $inst] x y
                    set distance [expr {abs($x - $grid_x) + abs($y - $grid_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $net [$inst getName]/CLK]
                    }
                }
            }
            lassign $best distance net pin
            puts $out [join [list $group $clock $net [format %.2f $distance] [format %.4f [arrival $pin]] $pin] \t]
        }
    }
    close $out
    puts "spare_map: [llength $leaves] ungated leaf nets, [dict size $points] groups"
} else {
    set out [open $final/spare_map.tsv w]
    puts $out $spare_map_header
    puts $out "# point group grid_x_um grid_y_um: every grid point of the plan"
    puts $out "# cell instance master group grid_x_um grid_y_um x_um y_um (the cell's centre)"
    puts $out "# leaf group clock net distance_um arrival_ss_ns arrival_ff_ns: the ungated leaf net of each clock"
    puts $out "#   whose nearest register or clock gate clock pin lies closest to the grid point, with the late arrival at SS"
    puts $out "#   and the early arrival at FF at that pin"
    foreach group [lsort -integer [dict keys $points]] {
        lassign [dict get $points $group] grid_x grid_y
        puts $out [join [list point $group $grid_x $grid_y] \t]
    }
    foreach line $cells {
        puts $out $line
    }
    set file [open $final/leaves_ss.tsv]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] group clock net distance arrival_ss pin
        puts $out [join [list leaf $group $clock $net $distance $arrival_ss [format %.4f [arrival $pin]]] \t]
    }
    close $file
    close $out
    puts "spare_map: written"
}
