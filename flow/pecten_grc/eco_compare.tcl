# Next-state comparison of release 1.0 and the ECO

# Elaborate both source sets flat, before technology mapping
# Synthesis maps the whole top in one pass, so the mapped netlists differ in structure far beyond the change. The
# elaborated designs keep every RTL name, which matches each register and most nets of the two.
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach design {release eco} {
    yosys read_liberty -lib $stdcell
    yosys read_liberty -lib $::env(PARTITION_LIB)
    yosys read_slang {*}$::env([string toupper $design]_FILES) --top pecten_grc --blackboxed-module grc_range
    yosys hierarchy -top pecten_grc
    yosys proc
    yosys memory
    yosys flatten
    yosys opt_clean
    yosys rename pecten_grc $design
    yosys design -stash $design
}

# Prove each matched signal equal, registers by induction
# The partitions and clock gate cells become free inputs, shared by both designs wherever their nets match by name.
yosys read_liberty -lib $stdcell
yosys read_liberty -lib $::env(PARTITION_LIB)
yosys design -copy-from release -as release release
yosys design -copy-from eco -as eco eco
yosys cutpoint -blackbox
yosys async2sync
yosys equiv_make release eco equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys tee -o $::env(OUT) equiv_status
