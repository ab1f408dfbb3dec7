include = "signoff/grc_range.limits.toml"
design = "designs/grc_range.json"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition registers are at most 18 bits wide and take only cfg_wdata[17:0], while the ring bus carries 32"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "build/grc_range/results/ihp-sg13g2/grc_range/base/1_2_yosys.v"
odb = "build/grc_range/results/ihp-sg13g2/grc_range/eco/6_final.odb"
gds = "build/grc_range/results/ihp-sg13g2/grc_range/eco/6_final.gds"

[frozen]
start = "build/grc_range/results/ihp-sg13g2/grc_range/base/6_final.odb"
keep = ["logic", "ports", "pins", "outline"]

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "adc_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.5, 15.167]
against = "pin"

[[timing.port]]
name = "adc_ovr"
modes = ["func"]
input_ns = [1.5, 15.167]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/grc_range.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grc_range.shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "registered core reset into the lane reset synchronizer, asserted at once and released on adc_clk"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode bypasses the lane reset synchronizer, and the tester holds core_rst_n high through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_capture.write_gray", "u_lane_capture.full_toggle", "u_lane_fifo.read_gray", "u_lane_capture.write_bin[4]", "u_lane_fifo.read_bin[4]"]
reason = "Gray pointers of the lane FIFO and the full toggle, each into a two-stage grc_sync. The top bit of a Gray count equals that of its binary count, so synthesis keeps one register for both (write_bin[4], read_bin[4])."

[[crossing]]
scheme = "qualified"
from = ["u_lane_capture.storage*"]
reason = "lane FIFO words, read only from entries that the synchronized write pointer has passed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops before the power grid, and after placement five chains are stitched by location: four of 494 flops on core_clk and one of 275 on adc_clk, with the core reset register and the lane reset synchronizer left out"
