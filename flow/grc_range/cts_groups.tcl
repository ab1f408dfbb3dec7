# grc_range clock leaf groups

set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] .. common clock_groups.tcl]

# Group each SRAM's clock pins with its read-capture flops
# The read path has about 0.6 ns left at the slow corner, so the macro and its capture flops must be clocked within 0.2 ns.
set core_clock [[$block findBTerm core_clk] getNet]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sinks [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            foreach flop [flop_loads [$iterm getNet]] {
                lappend sinks [$flop findITerm CLK]
            }
        }
    }
    hang_group sram_clock_$index $core_clock $sinks
    incr index
}

# Put the lane capture flops on a small cluster at the lane pins
set lane_clock [[$block findBTerm adc_clk] getNet]
set capture {}
foreach term [$block getBTerms] {
    if {![string match adc_data* [$term getName]] && [$term getName] ne "adc_ovr"} continue
    foreach flop [flop_loads [$term getNet]] {
        lappend capture [$flop findITerm CLK]
    }
}
if {[llength $capture] != 15} {
    error "expected 15 lane capture flops, found [llength $capture]"
}
hang_group lane_capture_clock $lane_clock $capture
