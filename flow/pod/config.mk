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
export DIE_AREA = 0 0 1652.64 2199.96
export CORE_AREA = 9.60 7.56 1643.04 2192.40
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
export PRE_GLOBAL_ROUTE_TCL = $(POD_DIR)/fastroute.tcl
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
export CTS_BUF_DISTANCE = 100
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
# and the second and third each left one violation
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
# No decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
