# Placed timing report

set level $::env(LEVEL)
puts "Timing $level from $::env(ODB) at the slow corner"
set out $::env(OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(VIEWS)]} {
    read_liberty $::env(VIEWS)/grc_range_slow.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]
estimate_parasitics -placement

# Report setup and hold
# Clocks stay ideal until the tree is built, so these figures carry no insertion or skew.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
set summary [open $out/summary.txt w]
puts $summary "setup WNS [format %.3f [worst_slack -max]] ns"
puts $summary "setup TNS [format %.3f [total_negative_slack -max]] ns"
puts $summary "hold WNS [format %.3f [worst_slack -min]] ns"
report_worst_slack -max
report_tns

# Report each clock's own paths
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $worst]} {
        puts $summary "$name setup WNS [format %.3f [get_property [lindex $worst 0] slack]] ns, TNS [format %.3f $total] ns, [llength $paths] failing endpoints"
    }
}
report_checks -path_delay max -path_group core_clk -group_path_count 50 -endpoint_path_count 1 -format end > $out/core_clk_endpoints.rpt

# Check the constraints
set failures 0
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set fp [open $out/check_setup.rpt]
set lines [split [read $fp] \n]
close $fp
# Leave out the scan pins and scan outputs, which stay tied until the chains are stitched
set unconstrained_count 0
set unstitched_count 0
set listing 0
foreach line $lines {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {[regexp {/(SCD|SCE)$|^scan_out\[} $pin]} {
            incr unstitched_count
        } else {
            incr unconstrained_count
            puts $summary "unconstrained endpoint $pin"
        }
    } else {
        set listing 0
    }
}
puts $summary "unconstrained endpoints $unconstrained_count"
puts $summary "unstitched scan pins $unstitched_count"
if {$unconstrained_count} {
    incr failures
}

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $summary "illegal macro [$inst getName]: not fixed inside the core"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts $summary "illegal macro [$first getName]: overlaps [$second getName]"
            incr failures
        }
    }
}
puts $summary "macros [llength $macros]"

# Check the supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $summary "unconnected supply $net: $message"
        incr failures
    }
}

puts $summary "failures $failures"
close $summary
puts [exec cat $out/summary.txt]
if {$failures} {
    puts "Placed checks of $level failed"
    exit 1
}
puts "Placed checks of $level passed"
