ENGINE_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(or $(FLOW_ROOT),$(abspath $(ENGINE_DIR)/../..))

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = decode_engine
export DESIGN_NICKNAME = decode_engine

# SOURCES
# The pods are hardened: synthesis sees decode_pod through its Liberty view alone,
# so none of the pod's own files may be read here.
ENGINE_UNITS ?= decode_engine clock_reset_unit packet_arbiter predicate_matcher \
                result_fifo axil_registers clock_buffer clock_mux clock_gate \
                reset_synchronizer synchronizer sram_2p_512x32
export VERILOG_FILES = $(foreach unit,$(ENGINE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ENGINE_DIR)/flow.sdc

# MACRO VIEWS
# Until the pod's flow writes its views, a stand-in abstract with the same outline,
# pins and supply straps is read in their place.
ifneq ($(wildcard $(PROJECT_ROOT)/build/decode_pod/views/decode_pod.lef),)
  POD_VIEWS ?= $(PROJECT_ROOT)/build/decode_pod/views
else
  POD_VIEWS ?= $(PROJECT_ROOT)/build/engineflow/pod_views
endif
export POD_LEF = $(POD_VIEWS)/decode_pod.lef

SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(POD_LEF) $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(PROJECT_ROOT)/build/decode_pod/results/6_final.gds
export ADDITIONAL_TYP_LIBS  = $(POD_VIEWS)/decode_pod_typ.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(POD_VIEWS)/decode_pod_slow.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(POD_VIEWS)/decode_pod_fast.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are loaded so that repair sees setup at the slow one and hold at the
# fast one; synthesis maps at the slow one.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# SYNTHESIS
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
# The flow's SDC sources the level's own, so ORFS cannot read the period from it
export ABC_CLOCK_PERIOD_IN_PS = 5000
export SYNTH_CANONICALIZE_TCL = $(ENGINE_DIR)/synth_keep.tcl

# FLOORPLAN
# Pods in a row on the south edge over a band of port-buffer rows, the top's strip
# above them. Sizes are whole rows (3.78 um) and sites (0.48 um); the derivation is
# in the flow notes.
export POD_CHANNEL   ?= 20.16
export PORT_BAND     ?= 22.68
export CORE_MARGIN_X ?= 17.76
export CORE_MARGIN_Y ?= 18.90

POD_WIDTH  := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(POD_LEF))
POD_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(POD_LEF))
CORE_WIDTH  := $(shell awk 'BEGIN { printf "%.2f", 4 * $(POD_WIDTH) + 3 * $(POD_CHANNEL) }')

# The strip takes whatever height, in whole rows, brings the die to 2.5:1
export STRIP_HEIGHT ?= $(shell awk 'BEGIN { h = (2 * $(CORE_MARGIN_X) + $(CORE_WIDTH)) / 2.5 - 2 * $(CORE_MARGIN_Y) - $(PORT_BAND) - $(POD_HEIGHT); printf "%.2f", int(h / 3.78 + 0.5) * 3.78 }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(PORT_BAND) + $(POD_HEIGHT) + $(STRIP_HEIGHT) }')

export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA  = 0 0 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')

export MAKE_TRACKS = $(ENGINE_DIR)/tracks.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export MACRO_PLACEMENT_TCL  = $(ENGINE_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_DIR)/pins.tcl
export TAPCELL_TCL          = $(ENGINE_DIR)/rows.tcl
export PRE_PDN_TCL          = $(ENGINE_DIR)/scan.tcl
export PDN_TCL              = $(ENGINE_DIR)/pdn.tcl
export MACRO_PLACE_HALO     = 10 10

# PLACEMENT
# At 0.55 the placer packed the strip's logic around its middle, where global routing
# overflowed (13,000 congested tiles between x = 3.5 and 4.5 mm); the strip is mostly empty
export PLACE_DENSITY = 0.35
# Timing-driven placement stops in its repair with RSZ-2008 (no wire step options on an
# input buffer) once scan_en is free; the strip meets timing with margin without it
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 0.05
# Repair aims under the limits: extracted slews and loads came out above the estimates
# in the second pass (304 pins over the slew limit, 51 over capacitance). A margin of 40
# added 1,300 buffers to the strip against the second pass.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0

# SCAN
# The top's own four chains follow the pods' sixteen; the clock and reset unit stays out
export SCAN_CHAINS = 4
export SCAN_FIRST = 16
export SCAN_EXCLUDE = u_clock_reset.*
export SCAN_PORT_BUFFER = sg13g2_buf_2

# CLOCK TREE
# The pods' clock pins hang on two matched H-trees of our own, built after scan
# stitching (clock_trunks.tcl). It adds -clk_nets to CTS_ARGS with the leaf roots and
# the gated nets behind them, so that the tree builder sees the top's own sinks alone.
# With the pods' views off the tree, it is balanced with the insertion delay of the
# gated subtrees again.
export PRE_CTS_TCL = $(ENGINE_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 250
# Buffers 900 um apart on Metal5 cost about 0.15 ns a stage at the slow corner
export CLOCK_TRUNK_BUFFER ?= sg13g2_buf_16
export CLOCK_TRUNK_SPACING ?= 900
export CLOCK_TRUNK_LAYER ?= Metal5
export CLOCK_LEAF_BUFFER ?= sg13g2_buf_8
export CLOCK_MATCH_CELLS ?= sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                            sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_MATCH_TOLERANCE ?= 0.02
# The top's leaf trees are delayed after the tree (leaf_delay.tcl, from cts.tcl) to the
# pods' clk_core pins plus the latency of the pods' own trees. The second pass put the
# top's clk_core sinks at 4.49 ns mean against 4.04 ns for the pods' clk_bit sinks, to
# which the pods' clk_core sinks are now balanced.
# The pod's tree with buffers 300 um apart and strong buffers at its clock pins reaches
# its registers 0.7 to 0.8 ns sooner than the tree before it (2.08 ns at clk_bit and
# 2.24 ns at clk_core on average from the pins, routed, slow corner), so the top's
# leaves aim 0.7 ns earlier than the 2.2 ns that served that tree.
export POD_CLOCK_LATENCY ?= 1.5
export CLOCK_DELAY_CELLS ?= sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export CLOCK_SKEW_TOLERANCE ?= 0.05
# The phase port flops leave the early clk_bit root for a delayed leaf (clock_trunks.tcl)
export CLOCK_PORT_FLOPS ?= u_clock_reset.core_phase* u_clock_reset.cfg_phase*
# cts.tcl splits clock nets over the cells' fanout limit
export CLOCK_MAX_FANOUT ?= 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_DIR)/cts.tcl
# Setup or hold repair can be left out of a run on a design known to miss by far
# (REPAIR_SETUP=0 or REPAIR_HOLD=0, with SKIP_INCREMENTAL_REPAIR=1)
export REPAIR_SETUP ?= 1
export REPAIR_HOLD ?= 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(ENGINE_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/pre_global_route.tcl
# Antennas repaired with a margin after global route; the second pass's detailed route
# found 24 antenna nets and routed them again
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_grt.tcl
export ENGINE_DIR

# FINISHING
# No decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTED-DATABASE ECO
# Settings of flow/eco_route.tcl (make decode_engine-eco). On the fourth pass the AXI4-Lite read
# data missed setup by 0.44 ns through four delay gates of 0.75 to 1.1 ns that hold
# repair put on the address, the write data missed hold by 0.38 ns into the predicate
# registers, and 100 pins missed the slew limit on long wires at the pods' edges.
export ECO_SDC = $(PROJECT_ROOT)/constraints/decode_engine.func.sdc
export ECO_HOLD_SPLIT_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.05
export ECO_MAX_FANOUT = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_4
# Fanout groups spread over more than this (um, half-perimeter) get the stronger buffer
export ECO_FANOUT_LONG_SPAN = 400
export ECO_FANOUT_LONG_BUFFER = sg13g2_buf_16
export ECO_SLEW_BUFFER = sg13g2_buf_8
# Slew limit of the electrical step, under the library's 2.507 ns at the slow corner: the
# shallow-tree pass's sign-off found pkt_tdata[43] at 2.656 ns, which the step's
# extraction had read at 2.47 ns
export ECO_SLEW_LIMIT = 2.25
# Loads of one slew buffer further apart than this (um) get buffers in a chain along the
# wire (the pods' rst_bit_n spans 5.4 mm)
export ECO_SLEW_CHAIN_STEP = 1000
# Clock pin slew at the slow corner above which a clock net is buffered: the sign-off's
# 150 ps at typical read 0.89 times the slow corner's slew on the pod's clock nets
export ECO_CLOCK_SLEW = 0.16
# Clock pins over that slew whose span (half-perimeter, um) exceeds this get a buffer each
export ECO_CLOCK_SPREAD = 150
export ECO_CLOCK_BUFFER = sg13g2_buf_8
export ECO_HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_ANTENNA_BUFFER = sg13g2_buf_8
# Clock nets get the kit's diode instead, beside each gate over the ratio
export ECO_ANTENNA_DIODE = sg13g2_antennanp
export ECO_ANTENNA_ROUNDS = 3
# Useful skew (step "clock_delay", second round): the clk_cfg divider flop sits on the
# root mux's output at 0.3 ns, and its data come from the divider's run flop on the
# clk_bit leaf in the pods' window (4.27 ns), a 1 ns crossing that missed setup by
# 0.069 ns in the tree and hold pass and in the sizing pass's first round (sizes of the
# run flop and the two gates between did not help). A delay cell ahead of its clock
# pin takes the whole clk_cfg domain about 0.22 ns later: the clk_cfg registers' own
# port budgets and skew follow their mean, and the setup from clk_cfg into the other
# domains, which loses it, is the sizing step's. With sg13g2_dlygate4sd1_1 it took the
# clk_cfg sinks' insertion in the clock report (make clock-report) to 5.12 ns, over its
# 5.1 ns (runs/sizing_pass.rst). On the sizing pass's final database, with the slow
# corner alone, the divider flop's setup came out +0.168 ns with dlygate4sd1_1, +0.066
# with buf_1, +0.073 with buf_2 and +0.101 with buf_4, which has about 0.07 ns less
# delay than the delay gate: buf_4 keeps the setup with the least insertion
# The clk_cfg leaves of the AXI4-Lite front registers sit early on the ungated tree:
# laid out on the pod's final views the repair pass's top clocked those port registers
# at 3.94 ns against the domain's mean of 4.60 ns at the slow corner, 0.66 ns off where
# the sign-off allows 0.6, while the write data gate's branch and the matcher's settings
# were clocked near 4.9 ns. A delay gate ahead of each of those ten leaf buffers takes
# its registers about 0.19 ns later.
# The leaves are named as the tree builder names them, so they follow each new tree. On
# the top laid out on the new outline (routed, before the ECO, slow corner, extracted),
# the clk_cfg registers' mean arrival was 4.295 ns; every ungated leaf sat between 3.72
# and 3.93 ns, and these thirteen, which hold the AXI4-Lite front registers (read data,
# address, state, the response valids), more than 0.5 ns before the mean (3.720 to
# 3.793 ns), where the sign-off allows the port registers 0.6 ns.
CFG_EARLY_LEAVES = 5_16 5_17 5_18 5_19 5_21 5_24 5_25 5_26 5_27 5_28 5_29 5_30 5_31
export ECO_CLOCK_DELAYS = u_clock_reset.cfg_divider_q?_DFF_PN0_/CLK sg13g2_buf_4 \
  $(foreach leaf,$(CFG_EARLY_LEAVES),clkbuf_$(leaf)__f_cfg_leaf/A sg13g2_dlygate4sd1_1)
# No net at a pod or SRAM pin is routed again unless the router names it: with all of
# them and the ports (1,816 nets) routed again, the detailed route held 392,000
# violations after three iterations
export ECO_MACRO_REACH = none
# The clock trunks' double-width nets are routed again in every ECO route: read back
# from the database, the router wrote them with segments missing (flow/eco_open_paths.tcl)
export ECO_REROUTE_RULES = clock_trunk
# Detailed route attempts, each after removing the wires that the router could not read
export ECO_ROUTE_ATTEMPTS = 8
