include = "signoff/pecten_grc.limits.toml"
design = "design.json"

# The final layout is the second round of the routed ECO. Set eco = "base" or "eco" to judge an earlier layout.
[vars]
eco = "eco2"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "grc_range"
lef = "build/grc_range/views/grc_range.lef"
gds = "build/grc_range/results/ihp-sg13g2/grc_range/eco/6_final.gds"
lib = { slow = "build/grc_range/views/grc_range_slow.lib", typical = "build/grc_range/views/grc_range_typ.lib", fast = "build/grc_range/views/grc_range_fast.lib" }

[files]
synth = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/base/1_2_yosys.v"
odb = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/$eco/6_final.odb"
gds = "build/pecten_grc/results/ihp-sg13g2/pecten_grc/$eco/6_final.gds"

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
reason = "scan flops replace the flops before the power grid, and after placement four chains of the top's own flops are stitched by location: three of 1,945 or 1,946 flops on core_clk (scan_in[22:20]) and one of 349 on ring_clk (scan_in[23]), with the registered core reset left out. Chains 0 to 19 run through the partitions' scan pins."

# Feed points where the chip's TopMetal2 straps, east-west at a 100 um pitch from y = 50 um, cross the top's own TopMetal1 straps
# Over a partition the crossings land on its pins, which the check does not take as the net's wires, so only the strip and the channel straps are fed.
[power]
sources.VDD = [["TopMetal1", 983.56, 50.0], ["TopMetal1", 1966.36, 50.0], ["TopMetal1", 2949.16, 50.0], ["TopMetal1", 983.56, 150.0], ["TopMetal1", 1966.36, 150.0], ["TopMetal1", 2949.16, 150.0], ["TopMetal1", 983.56, 250.0], ["TopMetal1", 1966.36, 250.0], ["TopMetal1", 2949.16, 250.0], ["TopMetal1", 983.56, 350.0], ["TopMetal1", 1966.36, 350.0], ["TopMetal1", 2949.16, 350.0], ["TopMetal1", 983.56, 450.0], ["TopMetal1", 1966.36, 450.0], ["TopMetal1", 2949.16, 450.0], ["TopMetal1", 983.56, 550.0], ["TopMetal1", 1966.36, 550.0], ["TopMetal1", 2949.16, 550.0], ["TopMetal1", 983.56, 650.0], ["TopMetal1", 1966.36, 650.0], ["TopMetal1", 2949.16, 650.0], ["TopMetal1", 983.56, 750.0], ["TopMetal1", 1966.36, 750.0], ["TopMetal1", 2949.16, 750.0], ["TopMetal1", 983.56, 850.0], ["TopMetal1", 1966.36, 850.0], ["TopMetal1", 2949.16, 850.0], ["TopMetal1", 983.56, 950.0], ["TopMetal1", 1966.36, 950.0], ["TopMetal1", 2949.16, 950.0], ["TopMetal1", 983.56, 1050.0], ["TopMetal1", 1966.36, 1050.0], ["TopMetal1", 2949.16, 1050.0], ["TopMetal1", 983.56, 1150.0], ["TopMetal1", 1966.36, 1150.0], ["TopMetal1", 2949.16, 1150.0], ["TopMetal1", 983.56, 1250.0], ["TopMetal1", 1966.36, 1250.0], ["TopMetal1", 2949.16, 1250.0], ["TopMetal1", 983.56, 1350.0], ["TopMetal1", 1966.36, 1350.0], ["TopMetal1", 2949.16, 1350.0], ["TopMetal1", 76.36, 1450.0], ["TopMetal1", 151.96, 1450.0], ["TopMetal1", 227.56, 1450.0], ["TopMetal1", 303.16, 1450.0], ["TopMetal1", 378.76, 1450.0], ["TopMetal1", 454.36, 1450.0], ["TopMetal1", 529.96, 1450.0], ["TopMetal1", 605.56, 1450.0], ["TopMetal1", 681.16, 1450.0], ["TopMetal1", 756.76, 1450.0], ["TopMetal1", 832.36, 1450.0], ["TopMetal1", 907.96, 1450.0], ["TopMetal1", 983.56, 1450.0], ["TopMetal1", 1059.16, 1450.0], ["TopMetal1", 1134.76, 1450.0], ["TopMetal1", 1210.36, 1450.0], ["TopMetal1", 1285.96, 1450.0], ["TopMetal1", 1361.56, 1450.0], ["TopMetal1", 1437.16, 1450.0], ["TopMetal1", 1512.76, 1450.0], ["TopMetal1", 1588.36, 1450.0], ["TopMetal1", 1663.96, 1450.0], ["TopMetal1", 1739.56, 1450.0], ["TopMetal1", 1815.16, 1450.0], ["TopMetal1", 1890.76, 1450.0], ["TopMetal1", 1966.36, 1450.0], ["TopMetal1", 2041.96, 1450.0], ["TopMetal1", 2117.56, 1450.0], ["TopMetal1", 2193.16, 1450.0], ["TopMetal1", 2268.76, 1450.0], ["TopMetal1", 2344.36, 1450.0], ["TopMetal1", 2419.96, 1450.0], ["TopMetal1", 2495.56, 1450.0], ["TopMetal1", 2571.16, 1450.0], ["TopMetal1", 2646.76, 1450.0], ["TopMetal1", 2722.36, 1450.0], ["TopMetal1", 2797.96, 1450.0], ["TopMetal1", 2873.56, 1450.0], ["TopMetal1", 2949.16, 1450.0], ["TopMetal1", 3024.76, 1450.0], ["TopMetal1", 3100.36, 1450.0], ["TopMetal1", 3175.96, 1450.0], ["TopMetal1", 3251.56, 1450.0], ["TopMetal1", 3327.16, 1450.0], ["TopMetal1", 3402.76, 1450.0], ["TopMetal1", 3478.36, 1450.0], ["TopMetal1", 3553.96, 1450.0], ["TopMetal1", 3629.56, 1450.0], ["TopMetal1", 3705.16, 1450.0], ["TopMetal1", 3780.76, 1450.0], ["TopMetal1", 3856.36, 1450.0], ["TopMetal1", 76.36, 1550.0], ["TopMetal1", 151.96, 1550.0], ["TopMetal1", 227.56, 1550.0], ["TopMetal1", 303.16, 1550.0], ["TopMetal1", 378.76, 1550.0], ["TopMetal1", 454.36, 1550.0], ["TopMetal1", 529.96, 1550.0], ["TopMetal1", 605.56, 1550.0], ["TopMetal1", 681.16, 1550.0], ["TopMetal1", 756.76, 1550.0], ["TopMetal1", 832.36, 1550.0], ["TopMetal1", 907.96, 1550.0], ["TopMetal1", 983.56, 1550.0], ["TopMetal1", 1059.16, 1550.0], ["TopMetal1", 1134.76, 1550.0], ["TopMetal1", 1210.36, 1550.0], ["TopMetal1", 1285.96, 1550.0], ["TopMetal1", 1361.56, 1550.0], ["TopMetal1", 1437.16, 1550.0], ["TopMetal1", 1512.76, 1550.0], ["TopMetal1", 1588.36, 1550.0], ["TopMetal1", 1663.96, 1550.0], ["TopMetal1", 1739.56, 1550.0], ["TopMetal1", 1815.16, 1550.0], ["TopMetal1", 1890.76, 1550.0], ["TopMetal1", 1966.36, 1550.0], ["TopMetal1", 2041.96, 1550.0], ["TopMetal1", 2117.56, 1550.0], ["TopMetal1", 2193.16, 1550.0], ["TopMetal1", 2268.76, 1550.0], ["TopMetal1", 2344.36, 1550.0], ["TopMetal1", 2419.96, 1550.0], ["TopMetal1", 2495.56, 1550.0], ["TopMetal1", 2571.16, 1550.0], ["TopMetal1", 2646.76, 1550.0], ["TopMetal1", 2722.36, 1550.0], ["TopMetal1", 2797.96, 1550.0], ["TopMetal1", 2873.56, 1550.0], ["TopMetal1", 2949.16, 1550.0], ["TopMetal1", 3024.76, 1550.0], ["TopMetal1", 3100.36, 1550.0], ["TopMetal1", 3175.96, 1550.0], ["TopMetal1", 3251.56, 1550.0], ["TopMetal1", 3327.16, 1550.0], ["TopMetal1", 3402.76, 1550.0], ["TopMetal1", 3478.36, 1550.0], ["TopMetal1", 3553.96, 1550.0], ["TopMetal1", 3629.56, 1550.0], ["TopMetal1", 3705.16, 1550.0], ["TopMetal1", 3780.76, 1550.0], ["TopMetal1", 3856.36, 1550.0], ["TopMetal1", 76.36, 1650.0], ["TopMetal1", 151.96, 1650.0], ["TopMetal1", 227.56, 1650.0], ["TopMetal1", 303.16, 1650.0], ["TopMetal1", 378.76, 1650.0], ["TopMetal1", 454.36, 1650.0], ["TopMetal1", 529.96, 1650.0], ["TopMetal1", 605.56, 1650.0], ["TopMetal1", 681.16, 1650.0], ["TopMetal1", 756.76, 1650.0], ["TopMetal1", 832.36, 1650.0], ["TopMetal1", 907.96, 1650.0], ["TopMetal1", 983.56, 1650.0], ["TopMetal1", 1059.16, 1650.0], ["TopMetal1", 1134.76, 1650.0], ["TopMetal1", 1210.36, 1650.0], ["TopMetal1", 1285.96, 1650.0], ["TopMetal1", 1361.56, 1650.0], ["TopMetal1", 1437.16, 1650.0], ["TopMetal1", 1512.76, 1650.0], ["TopMetal1", 1588.36, 1650.0], ["TopMetal1", 1663.96, 1650.0], ["TopMetal1", 1739.56, 1650.0], ["TopMetal1", 1815.16, 1650.0], ["TopMetal1", 1890.76, 1650.0], ["TopMetal1", 1966.36, 1650.0], ["TopMetal1", 2041.96, 1650.0], ["TopMetal1", 2117.56, 1650.0], ["TopMetal1", 2193.16, 1650.0], ["TopMetal1", 2268.76, 1650.0], ["TopMetal1", 2344.36, 1650.0], ["TopMetal1", 2419.96, 1650.0], ["TopMetal1", 2495.56, 1650.0], ["TopMetal1", 2571.16, 1650.0], ["TopMetal1", 2646.76, 1650.0], ["TopMetal1", 2722.36, 1650.0], ["TopMetal1", 2797.96, 1650.0], ["TopMetal1", 2873.56, 1650.0], ["TopMetal1", 2949.16, 1650.0], ["TopMetal1", 3024.76, 1650.0], ["TopMetal1", 3100.36, 1650.0], ["TopMetal1", 3175.96, 1650.0], ["TopMetal1", 3251.56, 1650.0], ["TopMetal1", 3327.16, 1650.0], ["TopMetal1", 3402.76, 1650.0], ["TopMetal1", 3478.36, 1650.0], ["TopMetal1", 3553.96, 1650.0], ["TopMetal1", 3629.56, 1650.0], ["TopMetal1", 3705.16, 1650.0], ["TopMetal1", 3780.76, 1650.0], ["TopMetal1", 3856.36, 1650.0]]
sources.VSS = [["TopMetal1", 975.02, 50.0], ["TopMetal1", 1957.70, 50.0], ["TopMetal1", 2940.38, 50.0], ["TopMetal1", 975.02, 150.0], ["TopMetal1", 1957.70, 150.0], ["TopMetal1", 2940.38, 150.0], ["TopMetal1", 975.02, 250.0], ["TopMetal1", 1957.70, 250.0], ["TopMetal1", 2940.38, 250.0], ["TopMetal1", 975.02, 350.0], ["TopMetal1", 1957.70, 350.0], ["TopMetal1", 2940.38, 350.0], ["TopMetal1", 975.02, 450.0], ["TopMetal1", 1957.70, 450.0], ["TopMetal1", 2940.38, 450.0], ["TopMetal1", 975.02, 550.0], ["TopMetal1", 1957.70, 550.0], ["TopMetal1", 2940.38, 550.0], ["TopMetal1", 975.02, 650.0], ["TopMetal1", 1957.70, 650.0], ["TopMetal1", 2940.38, 650.0], ["TopMetal1", 975.02, 750.0], ["TopMetal1", 1957.70, 750.0], ["TopMetal1", 2940.38, 750.0], ["TopMetal1", 975.02, 850.0], ["TopMetal1", 1957.70, 850.0], ["TopMetal1", 2940.38, 850.0], ["TopMetal1", 975.02, 950.0], ["TopMetal1", 1957.70, 950.0], ["TopMetal1", 2940.38, 950.0], ["TopMetal1", 975.02, 1050.0], ["TopMetal1", 1957.70, 1050.0], ["TopMetal1", 2940.38, 1050.0], ["TopMetal1", 975.02, 1150.0], ["TopMetal1", 1957.70, 1150.0], ["TopMetal1", 2940.38, 1150.0], ["TopMetal1", 975.02, 1250.0], ["TopMetal1", 1957.70, 1250.0], ["TopMetal1", 2940.38, 1250.0], ["TopMetal1", 975.02, 1350.0], ["TopMetal1", 1957.70, 1350.0], ["TopMetal1", 2940.38, 1350.0], ["TopMetal1", 38.56, 1450.0], ["TopMetal1", 114.16, 1450.0], ["TopMetal1", 189.76, 1450.0], ["TopMetal1", 265.36, 1450.0], ["TopMetal1", 340.96, 1450.0], ["TopMetal1", 416.56, 1450.0], ["TopMetal1", 492.16, 1450.0], ["TopMetal1", 567.76, 1450.0], ["TopMetal1", 643.36, 1450.0], ["TopMetal1", 718.96, 1450.0], ["TopMetal1", 794.56, 1450.0], ["TopMetal1", 870.16, 1450.0], ["TopMetal1", 945.76, 1450.0], ["TopMetal1", 1021.36, 1450.0], ["TopMetal1", 1096.96, 1450.0], ["TopMetal1", 1172.56, 1450.0], ["TopMetal1", 1248.16, 1450.0], ["TopMetal1", 1323.76, 1450.0], ["TopMetal1", 1399.36, 1450.0], ["TopMetal1", 1474.96, 1450.0], ["TopMetal1", 1550.56, 1450.0], ["TopMetal1", 1626.16, 1450.0], ["TopMetal1", 1701.76, 1450.0], ["TopMetal1", 1777.36, 1450.0], ["TopMetal1", 1852.96, 1450.0], ["TopMetal1", 1928.56, 1450.0], ["TopMetal1", 2004.16, 1450.0], ["TopMetal1", 2079.76, 1450.0], ["TopMetal1", 2155.36, 1450.0], ["TopMetal1", 2230.96, 1450.0], ["TopMetal1", 2306.56, 1450.0], ["TopMetal1", 2382.16, 1450.0], ["TopMetal1", 2457.76, 1450.0], ["TopMetal1", 2533.36, 1450.0], ["TopMetal1", 2608.96, 1450.0], ["TopMetal1", 2684.56, 1450.0], ["TopMetal1", 2760.16, 1450.0], ["TopMetal1", 2835.76, 1450.0], ["TopMetal1", 2911.36, 1450.0], ["TopMetal1", 2986.96, 1450.0], ["TopMetal1", 3062.56, 1450.0], ["TopMetal1", 3138.16, 1450.0], ["TopMetal1", 3213.76, 1450.0], ["TopMetal1", 3289.36, 1450.0], ["TopMetal1", 3364.96, 1450.0], ["TopMetal1", 3440.56, 1450.0], ["TopMetal1", 3516.16, 1450.0], ["TopMetal1", 3591.76, 1450.0], ["TopMetal1", 3667.36, 1450.0], ["TopMetal1", 3742.96, 1450.0], ["TopMetal1", 3818.56, 1450.0], ["TopMetal1", 3894.16, 1450.0], ["TopMetal1", 38.56, 1550.0], ["TopMetal1", 114.16, 1550.0], ["TopMetal1", 189.76, 1550.0], ["TopMetal1", 265.36, 1550.0], ["TopMetal1", 340.96, 1550.0], ["TopMetal1", 416.56, 1550.0], ["TopMetal1", 492.16, 1550.0], ["TopMetal1", 567.76, 1550.0], ["TopMetal1", 643.36, 1550.0], ["TopMetal1", 718.96, 1550.0], ["TopMetal1", 794.56, 1550.0], ["TopMetal1", 870.16, 1550.0], ["TopMetal1", 945.76, 1550.0], ["TopMetal1", 1021.36, 1550.0], ["TopMetal1", 1096.96, 1550.0], ["TopMetal1", 1172.56, 1550.0], ["TopMetal1", 1248.16, 1550.0], ["TopMetal1", 1323.76, 1550.0], ["TopMetal1", 1399.36, 1550.0], ["TopMetal1", 1474.96, 1550.0], ["TopMetal1", 1550.56, 1550.0], ["TopMetal1", 1626.16, 1550.0], ["TopMetal1", 1701.76, 1550.0], ["TopMetal1", 1777.36, 1550.0], ["TopMetal1", 1852.96, 1550.0], ["TopMetal1", 1928.56, 1550.0], ["TopMetal1", 2004.16, 1550.0], ["TopMetal1", 2079.76, 1550.0], ["TopMetal1", 2155.36, 1550.0], ["TopMetal1", 2230.96, 1550.0], ["TopMetal1", 2306.56, 1550.0], ["TopMetal1", 2382.16, 1550.0], ["TopMetal1", 2457.76, 1550.0], ["TopMetal1", 2533.36, 1550.0], ["TopMetal1", 2608.96, 1550.0], ["TopMetal1", 2684.56, 1550.0], ["TopMetal1", 2760.16, 1550.0], ["TopMetal1", 2835.76, 1550.0], ["TopMetal1", 2911.36, 1550.0], ["TopMetal1", 2986.96, 1550.0], ["TopMetal1", 3062.56, 1550.0], ["TopMetal1", 3138.16, 1550.0], ["TopMetal1", 3213.76, 1550.0], ["TopMetal1", 3289.36, 1550.0], ["TopMetal1", 3364.96, 1550.0], ["TopMetal1", 3440.56, 1550.0], ["TopMetal1", 3516.16, 1550.0], ["TopMetal1", 3591.76, 1550.0], ["TopMetal1", 3667.36, 1550.0], ["TopMetal1", 3742.96, 1550.0], ["TopMetal1", 3818.56, 1550.0], ["TopMetal1", 3894.16, 1550.0], ["TopMetal1", 38.56, 1650.0], ["TopMetal1", 114.16, 1650.0], ["TopMetal1", 189.76, 1650.0], ["TopMetal1", 265.36, 1650.0], ["TopMetal1", 340.96, 1650.0], ["TopMetal1", 416.56, 1650.0], ["TopMetal1", 492.16, 1650.0], ["TopMetal1", 567.76, 1650.0], ["TopMetal1", 643.36, 1650.0], ["TopMetal1", 718.96, 1650.0], ["TopMetal1", 794.56, 1650.0], ["TopMetal1", 870.16, 1650.0], ["TopMetal1", 945.76, 1650.0], ["TopMetal1", 1021.36, 1650.0], ["TopMetal1", 1096.96, 1650.0], ["TopMetal1", 1172.56, 1650.0], ["TopMetal1", 1248.16, 1650.0], ["TopMetal1", 1323.76, 1650.0], ["TopMetal1", 1399.36, 1650.0], ["TopMetal1", 1474.96, 1650.0], ["TopMetal1", 1550.56, 1650.0], ["TopMetal1", 1626.16, 1650.0], ["TopMetal1", 1701.76, 1650.0], ["TopMetal1", 1777.36, 1650.0], ["TopMetal1", 1852.96, 1650.0], ["TopMetal1", 1928.56, 1650.0], ["TopMetal1", 2004.16, 1650.0], ["TopMetal1", 2079.76, 1650.0], ["TopMetal1", 2155.36, 1650.0], ["TopMetal1", 2230.96, 1650.0], ["TopMetal1", 2306.56, 1650.0], ["TopMetal1", 2382.16, 1650.0], ["TopMetal1", 2457.76, 1650.0], ["TopMetal1", 2533.36, 1650.0], ["TopMetal1", 2608.96, 1650.0], ["TopMetal1", 2684.56, 1650.0], ["TopMetal1", 2760.16, 1650.0], ["TopMetal1", 2835.76, 1650.0], ["TopMetal1", 2911.36, 1650.0], ["TopMetal1", 2986.96, 1650.0], ["TopMetal1", 3062.56, 1650.0], ["TopMetal1", 3138.16, 1650.0], ["TopMetal1", 3213.76, 1650.0], ["TopMetal1", 3289.36, 1650.0], ["TopMetal1", 3364.96, 1650.0], ["TopMetal1", 3440.56, 1650.0], ["TopMetal1", 3516.16, 1650.0], ["TopMetal1", 3591.76, 1650.0], ["TopMetal1", 3667.36, 1650.0], ["TopMetal1", 3742.96, 1650.0], ["TopMetal1", 3818.56, 1650.0], ["TopMetal1", 3894.16, 1650.0]]
