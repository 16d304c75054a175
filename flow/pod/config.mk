export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= decode_pod
export DESIGN_NICKNAME ?= decode_pod

POD_DIR := $(FLOW_ROOT)/flow/pod
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POD_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

# SYNTHESIS
# The top's own units are left out, so that edits to them leave the pod's results alone
TOP_UNITS = decode_engine clock_reset_unit packet_arbiter predicate_matcher result_fifo \
            axil_registers clock_buffer clock_mux
export VERILOG_FILES ?= $(filter-out $(foreach unit,$(TOP_UNITS),$(FLOW_ROOT)/rtl/$(unit).sv), \
                          $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_MEMORY_MAX_BITS = 4096
# ABC's buffers are counted out and the floorplan stage skips its timing repair
export REMOVE_ABC_BUFFERS = 1
# The flow's SDC sources the level's own, so ORFS cannot read the period from it
export ABC_CLOCK_PERIOD_IN_PS = 5000

# MACRO VIEWS
export ADDITIONAL_LEFS = $(foreach m,$(POD_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(POD_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(POD_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(POD_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(POD_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# FLOORPLAN
# Outline from the first synthesis of the pod, derived in the flow notes
export DIE_AREA = 0 0 1732.32 2305.80
export CORE_AREA = 9.60 7.56 1722.72 2298.24
export MAKE_TRACKS = $(POD_DIR)/tracks.tcl
export FASTROUTE_TCL = $(POD_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(POD_DIR)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export MACRO_PLACEMENT_TCL = $(POD_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(POD_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(POD_DIR)/scan.tcl
export PDN_TCL = $(POD_DIR)/pdn.tcl
export PRE_GLOBAL_ROUTE_TCL = $(POD_DIR)/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
# The second pass missed hold by 0.076 ns at the context SRAM's inputs with 0.05 here
export HOLD_SLACK_MARGIN = 0.1
# Repair aims under the limits, since extracted slews and loads came out above the
# estimates (2.80 ns at gate enables and 85.6 fF at an SRAM output in the second pass)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# SCAN
# Chains are stitched by location once the cells are placed
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST = 0
export SCAN_EXCLUDE = u_reset.*
export SCAN_PORT_BUFFER = sg13g2_buf_2

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# 300 um between the tree's buffers in place of 100: on the sizing pass's placed pod the
# tree builder alone gave the clk_bit registers a mean arrival of 2.42 ns in place of
# 3.09 and a latest of 2.94 in place of 3.61, with 3,031 buffers in place of 3,885
# (make decode_pod-cts-probe, placement estimates), where the pods' clk_core registers
# had 5.59 ns of insertion from the block's clk_bit port against 5.1 (make clock-report)
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(POD_DIR)/cts.tcl
# clk_core is delayed at its pin to clk_bit's mean register arrival (cts.tcl)
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export CLOCK_SKEW_TOLERANCE = 0.05
export CLOCK_BALANCE_BUFFER = sg13g2_buf_16

# Setup or hold repair can be left out of a run on a design known to miss by far
# (REPAIR_SETUP=0 or REPAIR_HOLD=0, with SKIP_INCREMENTAL_REPAIR=1)
export REPAIR_SETUP ?= 1
export REPAIR_HOLD ?= 1

# GLOBAL ROUTE
# No repair at global route. On the second pass it took 37 minutes and setup came out
# worse than after the tree (-1.91 against -1.54 ns); on the third it took 52 minutes,
# left setup at -1.58 ns, and the route after it stopped on congestion (GRT-0116). The
# remaining misses are logic depth in the lanes, and hold is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired with a margin once routed globally (post_grt.tcl), and the rounds
# after detailed routing are bounded: on the third pass each round took about 20 minutes
# and the second and third each left one violation, as on the fourth
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_grt.tcl
# The stock antenna repair of this stage runs without the margin of flow/post_grt.tcl, and
# with an overflow left it drops the global routes that the parasitics are then read from
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
# No decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTED-DATABASE ECO
# Settings of flow/eco_route.tcl (make decode_pod-eco). The fourth pass's routed pod missed
# setup by 1.16 ns with 914 of its 1,848 failing endpoints behind 28 delay gates that
# hold repair put at drivers shared with the scan data inputs that needed them, each
# costing 0.6 to 0.9 ns; and its slew, fanout and clock slew misses and the one antenna
# net were left after the tree and the router.
# A load leaves its delay gate if its hold slack less the gate's delay keeps this much
export ECO_HOLD_SPLIT_MARGIN = 0.15
# Hold margin of the ECO's delay gates (the stage erases HOLD_SLACK_MARGIN). On the
# extracted wires of the fourth pass 684 endpoints were under 0.1 ns, where the sign-off
# found 95 under 0; the extraction here is the more pessimistic by 0.07 ns at the worst
export ECO_HOLD_MARGIN = 0.05
# The block sign-off's fanout limit
export ECO_MAX_FANOUT = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_4
# Fanout groups spread over more than this (um, half-perimeter) get the stronger buffer
export ECO_FANOUT_LONG_SPAN = 400
export ECO_FANOUT_LONG_BUFFER = sg13g2_buf_16
export ECO_SLEW_BUFFER = sg13g2_buf_8
# Clock pin slew at the slow corner above which a clock net is buffered. The sign-off
# limit is 150 ps at typical, and the five pins that the sign-off found over it and the
# flow's extraction put over 0.2 ns read 0.89 times as much at typical as here (bytes_patch
# 0.269 against 0.302 ns), so 0.16 ns covers the 150 ps with a little margin
export ECO_CLOCK_SLEW = 0.16
# Clock pins over that slew whose span (half-perimeter, um) exceeds this get a buffer each
export ECO_CLOCK_SPREAD = 150
export ECO_CLOCK_BUFFER = sg13g2_buf_8
# Gated branches brought to their domain's mean arrival (step "clock_balance",
# flow/eco_clock_balance.tcl): the clock gate cells, the distance from the mean past
# which a leaf buffer or gate is moved (ns), and how far its new tap may lie (um). A
# session on the shallow-tree pass's final pod moved 5 leaves and 13 gates at 500 um
# (4 and 12 at 200 um), and took the ingest's output registers from 0.59 to 0.42 ns
# after the clk_core mean; the clock wires that those moves add are some 20 ps at 500 um
export ECO_CLOCK_BALANCE_GATES = sg13g2_*lgcp_*
export ECO_CLOCK_BALANCE_MARGIN = 0.2
export ECO_CLOCK_BALANCE_REACH = 500
export ECO_HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_ANTENNA_BUFFER = sg13g2_buf_8
# Clock nets get the kit's diode instead, beside each gate over the ratio
export ECO_ANTENNA_DIODE = sg13g2_antennanp
# The ECO's own routes left 31 nets over the antenna ratio on the pod, and a buffer's
# new route can break it again
export ECO_ANTENNA_ROUNDS = 3
# No net at an SRAM pin or a port is routed again unless the router names it: with all
# of them (1,483 nets) routed again, the detailed route reached 616,000 violations
# within its first iteration
export ECO_MACRO_REACH = none
# Detailed route attempts, each after removing the wires that the router could not read
export ECO_ROUTE_ATTEMPTS = 12
