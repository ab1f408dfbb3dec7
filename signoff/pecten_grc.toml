include = "signoff/pecten_grc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "grc_range"
lef = "build/grc_range/views/grc_range.lef"
gds = "build/grc_range/results/ihp-sg13g2/grc_range/base/6_final.gds"
lib = { slow = "build/grc_range/views/grc_range_slow.lib", typical = "build/grc_range/views/grc_range_typ.lib", fast = "build/grc_range/views/grc_range_fast.lib" }

[files]
synth = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/base/1_2_yosys.v"
odb = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/base/6_final.odb"
gds = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/base/6_final.gds"

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "adc_clk*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/pecten_grc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pecten_grc.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request_line", "u_ring_cdc.request_tag", "u_ring_cdc.core_idle", "u_ring_cdc.core_tag"]
reason = "tagged request and acknowledge lines of the ring handshake, each into a two-stage grc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.held_write", "u_ring_cdc.held_target", "u_ring_cdc.held_index", "u_ring_cdc.held_wdata", "u_ring_cdc.reply_status", "u_ring_cdc.reply_rdata"]
reason = "request frame and answer, held until the other side has seen the synchronized line with the new tag"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the chains are stitched after placement"
