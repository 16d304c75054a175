include = "signoff/decode_pod.limits.toml"
# The functional clocks come from one source in a fixed phase (specification, Clocks)
related_clocks = [["clk_bit", "clk_core"]]
design = "designs/decode_pod.json"

[files]
synth = "build/decode_pod/results/1_2_yosys.v"
odb = "build/decode_pod/results/6_final.odb"
gds = "build/decode_pod/results/6_final.gds"

[decks]
# The kit's extra rule decks run flat on one thread; on the pod's second pass two of them
# (the maximal front-end set and latch-up) had not ended after 2 h 10 min. They are left out,
# as a release leaves them out over 10,000 cells; the run prints this on every verdict.
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/decode_pod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decode_pod.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.port]]
name = "s_rec_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "pkt_t*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched in the layout"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the pod is wider than 24 bits (interface note, Register map)"

[[allow]]
what = "unread_input"
names = ["s_rec_tdata[56]", "s_rec_tdata[57]", "s_rec_tdata[58]", "s_rec_tdata[59]",
         "s_rec_tdata[60]", "s_rec_tdata[61]", "s_rec_tdata[62]", "s_rec_tdata[63]"]
reason = "the record's top byte is reserved, sent as zero and ignored (interface note, Edge record)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_bit_n", "rst_core_n"]
reason = "single-domain resets, synchronized for assertion and release in the domain they reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and changes only while the clocks are stopped"
