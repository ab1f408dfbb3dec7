# pecten_grc clock leaf groups

set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]

# Return the flop that drives a net, directly or through buffers
proc flop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $inst
        }
        if {[string match sg13g2_buf* $master]} {
            return [flop_driver [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Group the core_clk port registers
# The channelizer and the reset source are balanced to the mean arrival at these flops, so they must share one leaf group.
set core_clock [[$block findBTerm core_clk] getNet]
set port_flops {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match out_data* $name] || $name eq "out_valid"} {
        set flop [flop_driver [$term getNet]]
        if {$flop eq ""} {
            error "output $name is not driven by a flop"
        }
        lappend port_flops $flop
    } elseif {$name eq "core_rst_n"} {
        lappend port_flops {*}[flop_loads [$term getNet]]
    }
}
set port_flops [lsort -unique $port_flops]
if {[llength $port_flops] < 26} {
    error "expected 25 output registers and the reset register, found [llength $port_flops] flops"
}
set sinks {}
foreach flop $port_flops {
    lappend sinks [$flop findITerm CLK]
}
hang_group core_port_clock $core_clock $sinks
