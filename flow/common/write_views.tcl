# Partition timing views

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "grc_range"}]

# Load one corner only
# A session with several corners gives the fast view the slow clock-to-output, which hides hold misses at the top.
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty $::env(PARTITION_VIEWS)/grc_range_$corner.lib
}
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

# Take the extracted parasitics of a routed database, and the propagated clocks with them
if {[info exists ::env(SPEF)]} {
    read_spef [corner_spef $::env(SPEF) $corner]
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
set ::env(GRC_VIEWS) 1
read_sdc $::env(SDC)

# Write the Liberty view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "Wrote $out/${level}_$corner.lib"

# Write the top's abstract as it is
if {$corner eq "slow" && $level ne "grc_range"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "Wrote $out/$level.lef"
}

# Write the partition's abstract once
# Drop its TopMetal1 obstruction. The partition's only TopMetal1 shapes are its supply pins, so the top's straps can run over them.
if {$corner eq "slow" && $level eq "grc_range"} {
    write_abstract_lef -bloat_occupied_layers $out/grc_range.lef
    set file [open $out/grc_range.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skipping 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skipping [expr {$layer eq "TopMetal1"}]
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set file [open $out/grc_range.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    puts "Wrote $out/grc_range.lef"
}
