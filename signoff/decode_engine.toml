include = "signoff/decode_engine.limits.toml"
# The functional clocks come from one source in a fixed phase (specification, Clocks)
related_clocks = [["clk_bit", "clk_core", "clk_cfg"]]
design = "design.json"
patience = 4

[files]
synth = "build/decode_engine/results/1_2_yosys.v"
odb = "build/decode_engine/results/6_final.odb"
gds = "build/decode_engine/results/6_final.gds"

[decks]
# The kit's extra rule decks run flat on one thread; on the pod's second pass two of them
# (the maximal front-end set and latch-up) had not ended after 2 h 10 min. They are left out,
# as a release leaves them out over 10,000 cells; the run prints this on every verdict.
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/decode_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decode_engine.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "decode_pod"
lef = "build/decode_pod/views/decode_pod.lef"
gds = "build/decode_pod/results/6_final.gds"
lib = { slow = "build/decode_pod/views/decode_pod_slow.lib", typical = "build/decode_pod/views/decode_pod_typ.lib", fast = "build/decode_pod/views/decode_pod_fast.lib" }

[[timing.port]]
name = "*_phase"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched in the layout"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access is answered OKAY, unmapped addresses included (interface note, Register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are whole words at multiples of 4 and wstrb is ignored (interface note, Register map)"

# The pods synchronize these resets in their own domains and are signed off with them
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_bit_n", "rst_core_n"]
to = ["u_pod*.rst_n", "u_pod*.rst_bit_n", "u_pod*.rst_core_n"]
reason = "each pod releases these resets through its own reset synchronizers, judged at the pod's level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
reason = "single-domain resets of the top's clk_core and clk_cfg logic, synchronized in the domain they reset"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and changes only while the clocks are stopped"
