# Clock figure helpers

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
    puts "Unknown corner $corner"
    exit 2
}

set failures 0

# Read the libraries of the one corner
proc read_corner_libraries {} {
    foreach library [dict get $::libraries $::corner] {
        read_liberty $library
    }
}

# Print a figure against its limit and count a miss
proc judge {label value limit} {
    set width $::label_width
    if {$value eq ""} {
        puts [format "%-${width}s missing          limit %.3f ns  FAIL" $label $limit]
        incr ::failures
        return
    }
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    puts [format "%-${width}s %8.3f ns  limit %.3f ns  %s" $label $value $limit $verdict]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

# Return every register and SRAM clock pin on core_clk, clock gates aside
proc core_clk_sinks {srams} {
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend sinks $pin
    }
    foreach sram $srams {
        lappend sinks [pin_of $sram A_CLK] [pin_of $sram B_CLK]
    }
    return $sinks
}

# Return the flop data pins that a net drives, directly or through buffers
proc flop_data_loads {net} {
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set name [get_property $cell ref_name]
        if {[string match sg13g2_sdf* $name] && [get_property $load lib_pin_name] eq "D"} {
            lappend loads $load
        } elseif {[string match sg13g2_buf* $name]} {
            lappend loads {*}[flop_data_loads [get_nets -of_objects [pin_of $cell X]]]
        }
    }
    return $loads
}
