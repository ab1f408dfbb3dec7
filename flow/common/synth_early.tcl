# Quick netlist for early constraint checks
# Run as: yosys -c flow/common/synth_early.tcl with TOP, BLACKBOX and OUT set in the environment.
# The partition stays a black box with its RTL ports, so the top's SDC can be checked before the partition's views exist.

yosys -import
package require json

set design [json::json2dict [read [open design.json]]]
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
puts "synth_early: [llength [dict get $design files]] files, top $::env(TOP), black box $::env(BLACKBOX)"

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Read the kit cells as black boxes
read_liberty -lib $liberty
read_liberty -lib $sram_liberty

# Read the RTL with the partition as a black box
yosys read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(TOP) \
  --blackboxed-module $::env(BLACKBOX) --blackboxed-module sg13g2_slgcp_1 --blackboxed-module $sram \
  {*}[dict get $design files]
setattr -unset init

# Map to the kit's cells
synth -top $::env(TOP) -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean -purge

# Drop the black box's parameters, which a netlist reader of the partition's views does not know
setparam -unset TAPS t:$::env(BLACKBOX)
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $liberty
write_verilog -noattr -noexpr $::env(OUT)
puts "synth_early: wrote $::env(OUT)"
