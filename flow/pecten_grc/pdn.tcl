# pecten_grc power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps use the partitions' pitch, and their offset of 18.4 um from the core edge puts them on the straps of every partition.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_pitch $::env(STRAP_PITCH)
set strap_width 2.2
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 18.4 \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
