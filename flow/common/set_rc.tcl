# Wire parasitics by corner

# Start from the kit's layer values, which match the nominal extraction
if {[info exists ::env(PLATFORM_DIR)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Scale them to the sign-off extraction of each corner
# Sign-off extracts with the same rules, then scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
# one, and counts each via cut at its full resistance. With the nominal values the flow saw 12% less wire load than
# sign-off at the slow corner, and repaired too little.
set rc_layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set rc_vias {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
# The loop names are kept apart from the corner variable of the scripts that source this file.
foreach {rc_corner rc_factor} {slow 1.12 fast 0.88} {
    if {[lsearch -exact [sta::scenes] $rc_corner] < 0} continue
    foreach {rc_layer rc_resistance rc_capacitance} $rc_layers {
        set_layer_rc -corner $rc_corner -layer $rc_layer -resistance $rc_resistance -capacitance [expr {$rc_capacitance * $rc_factor}]
    }
    set_layer_rc -corner $rc_corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    foreach {rc_via rc_resistance} $rc_vias {
        set_layer_rc -corner $rc_corner -via $rc_via -resistance $rc_resistance
    }
    set_wire_rc -corner $rc_corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $rc_factor}]
    set_wire_rc -corner $rc_corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $rc_factor}]
}

# Return the extraction of one corner, which flow/common/corner_spef.py writes beside the nominal one
proc corner_spef {nominal corner} {
    if {$corner eq "typ"} {
        set path $nominal
    } else {
        set path [regsub {\.spef$} $nominal _$corner.spef]
    }
    if {![file exists $path]} {
        error "no parasitics for the $corner corner: $path"
    }
    return $path
}
