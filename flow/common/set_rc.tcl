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
set layer_values {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set via_values {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {[lsearch -exact [sta::scenes] $corner] < 0} continue
    foreach {layer resistance capacitance} $layer_values {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    foreach {via resistance} $via_values {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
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
