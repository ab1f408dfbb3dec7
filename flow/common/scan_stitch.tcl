# Scan chain stitching

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(OUT)
file mkdir $out

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file join [file dirname [file normalize [info script]]] set_rc.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set sequential {sg13g2_sdf* sg13g2_df* sg13g2_dl* sg13g2_*gcp_*}

proc is_sequential {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set name [[$inst getMaster] getName]
    foreach pattern $::sequential {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find each scan flop's clock port through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Find the clock gate above a clock net, or none for an ungated branch
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set clock([$inst getName]) [clock_port [[$inst findITerm CLK] getNet]]
        set gate([$inst getName]) [clock_gate [[$inst findITerm CLK] getNet]]
    }
}
puts "Scan flops: [llength $flops]"

# Return the sequential cells behind a pin, through combinational logic or through buffers only
proc sequential_fanin {iterm {buffers_only 0}} {
    set found {}
    set queue [list [$iterm getNet]]
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            lappend found $inst
            continue
        }
        if {$buffers_only && ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
    return $found
}

# Keep the reset carriers out of the chains
# These are the flops that reach an asynchronous reset pin, and the flops that feed them. A shifted 0 in any of them would clear the lane.
set carriers {}
set pending {}
foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    set driver [driver_of [$reset getNet]]
    if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend pending {*}[sequential_fanin $reset]
    }
}

# Add the flops that drive a hardened block's reset pins, named in SCAN_RESET_PINS
if {[info exists ::env(SCAN_RESET_PINS)]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::env(SCAN_RESET_PINS) {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} {
                lappend pending {*}[sequential_fanin $iterm 1]
            }
        }
    }
}
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $carriers [$inst getName]] >= 0 || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend carriers [$inst getName]
    lappend pending {*}[sequential_fanin [$inst findITerm D]]
}
puts "Reset carriers kept out of the chains: [join $carriers {, }]"

# Find the synchronizers' first stages, whose data comes from another clock
set first_stages {}
foreach inst $flops {
    foreach source [sequential_fanin [$inst findITerm D] 1] {
        set source_name [$source getName]
        if {[info exists clock($source_name)] && $clock($source_name) ne $clock([$inst getName])} {
            lappend first_stages [$inst getName]
            break
        }
    }
}
puts "Synchronizer first stages: [llength $first_stages]"

# Order flops along a U: down the west half in bands, back up the east half
# Both ends of a chain then lie near the north edge, where its scan pins are.
proc u_order {flops band} {
    set xs {}
    foreach inst $flops {
        lappend xs [lindex [location $inst] 0]
    }
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        if {$x < $middle} {
            set sweep [expr {$row % 2 ? $x : -$x}]
            lappend west [list [expr {-$row}] $sweep $inst]
        } else {
            set sweep [expr {$row % 2 ? -$x : $x}]
            lappend east [list $row $sweep $inst]
        }
    }
    set ordered {}
    foreach half [list $west $east] {
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Split each clock's flops into stripes from west to east, one chain a stripe
set plan $::env(SCAN_CHAINS)
set chains {}
foreach entry $plan {
    lassign [split $entry :] clock_name indices
    set indices [split $indices ,]
    set members {}
    foreach inst $flops {
        set name [$inst getName]
        if {$clock($name) eq $clock_name && [lsearch -exact $carriers $name] < 0} {
            lappend members [list [lindex [location $inst] 0] $inst]
        }
    }
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    set chain_count [llength $indices]
    for {set k 0} {$k < $chain_count} {incr k} {
        set first [expr {$k * $count / $chain_count}]
        set last [expr {($k + 1) * $count / $chain_count - 1}]

        # Keep each clock gate's flops together, groups west to east
        # Flops of different gated branches arrive apart, so every link between branches needs hold delay in shift.
        # Ordered by location alone, the top's chains crossed between branches at most links (run R22).
        set groups {}
        set group_x {}
        foreach member [lrange $members $first $last] {
            lassign $member x inst
            dict lappend groups $gate([$inst getName]) $inst
            dict lappend group_x $gate([$inst getName]) $x
        }
        set placed {}
        foreach group [dict keys $groups] {
            set xs [dict get $group_x $group]
            lappend placed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $group]
        }
        set order {}
        foreach entry [lsort -real -index 0 $placed] {
            lappend order {*}[u_order [dict get $groups [lindex $entry 1]] 40.0]
        }
        dict set chains [lindex $indices $k] [list $clock_name $order]
    }
}

# Move a first stage away from the end of its chain
dict for {index chain} $chains {
    lassign $chain clock_name order
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [lsearch -exact $first_stages [[lindex $order $end] getName]] >= 0} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set moved [lrange $order $end+1 end]
        set order [concat [lrange $order 0 $end-1] $moved [list [lindex $order $end]]]
        dict set chains $index [list $clock_name $order]
    }
}

# Create a buffer next to a pin
proc port_buffer {name x y} {
    set master [$::db findMaster sg13g2_buf_2]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y < 100 ? $y + 5 : $y - 10}]]
    $inst setPlacementStatus PLACED
    return $inst
}

# Connect the chains
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm X] getNet]
        break
    }
}
set report [open $out/chains.txt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain clock flops "wire, um" "first and last flop"]
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain clock_name order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Buffer the scan input at its pin
    set input_buffer [port_buffer "scan_in_buffer_$index" {*}[pin_location $scan_in]]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$input_buffer findITerm X] connect $previous

    set wire 0.0
    lassign [pin_location $scan_in] last_x last_y
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        lassign [location $inst] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    # Drive the scan output from the last flop through a buffer
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set output_buffer [port_buffer "scan_out_buffer_$index" {*}[pin_location $scan_out]]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $out_net
    lassign [pin_location $scan_out] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

    puts $report [format "%-6s %-9s %7d %12.0f  %s ... %s" $index $clock_name [llength $order] $wire \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Tie the scan pins of the reset carriers low
set tie_master [$db findMaster sg13g2_tielo]
foreach name $carriers {
    set inst [$block findInst $name]
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[llength [$block getInsts]]"]
    $tie setLocation {*}[lrange [$inst getOrigin] 0 1]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $net
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $net
}
puts $report "kept out: [join $carriers {, }]"
close $report
puts [exec cat $out/chains.txt]

# Check that every scan pin is driven
set floating 0
foreach inst $flops {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "$floating scan pins are left unconnected"
}

# Share the tie cells
# In 50 um squares the top's 6,132 tied pins took 969 cells in run R25, against 767 at 8 loads each, since each square
# leaves a partly used cell. Squares of 100 um leave fewer; a tie net carries no edge, so its length costs no timing.
source [file join [file dirname [file normalize [info script]]] tie_share.tcl]
share_ties sg13g2_tiehi L_HI 8 100.0
share_ties sg13g2_tielo L_LO 8 100.0

# Buffer the scan enable and the long chain links, then legalize
global_connect
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $::env(OUT_ODB)
puts "Wrote $::env(OUT_ODB)"
