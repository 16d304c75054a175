SHELL := /bin/bash
FLOW_CORES ?= 4
export FLOW_CORES

# A stage is redone when its inputs' content changes, not their dates: each tracked file
# whose content is the one recorded in build/content_dates.json gets the date recorded
# with it back before make compares dates, and the rest are recorded with their own
# (scripts/content_dates.py)
ifeq ($(MAKELEVEL),0)
$(info $(shell python3 scripts/content_dates.py sync build/content_dates.json))
endif

include flow/flow.mk

# LEVELS
decode_pod_TOP = decode_pod
decode_pod_CONFIG = flow/pod/config.mk
decode_pod_SDC = constraints/decode_pod.func.sdc
decode_pod_MODES = constraints/decode_pod.func.sdc constraints/decode_pod.shift.sdc
decode_pod_FLOW_SDC = flow/pod/flow.sdc
decode_pod_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
# The routed-database ECO: the stock first round (flow/flow.mk), then a second with the
# resizer's buffer chains on failing paths taken out, setup sizing and the electrical,
# clock and hold steps again. Each antenna route of a round costs about 8 minutes on the
# restart-point pod, so the chain of four rounds that the fifth and repair passes ran
# (clock balance in the second, hold alone in the fourth; commit 8d959a8) is not run
# whole.
# The second round also brings gated branches to their domain's mean arrival: the routed
# pod of the outline pass clocked its clk_bit sinks from 1.960 to 2.593 ns and its
# clk_core sinks from 1.747 to 2.482 ns (slow corner, extracted), 0.846 ns across both
# where 0.8 is allowed, and the third round repairs the hold that the moves change
decode_pod_ECO_SECOND_STEPS = unchain split size electrical clock clock_balance hold antenna
# A third with sizing and the electrical steps again: the second's routes left one gate
# of the marker-time OR driving 290 fF across the pod (-4.27 ns)
decode_pod_ECO_THIRD_STEPS = split size electrical clock hold antenna
$(eval $(call flow_level,decode_pod))

decode_engine_TOP = decode_engine
decode_engine_CONFIG = flow/engine/config.mk
decode_engine_SDC = constraints/decode_engine.func.sdc
decode_engine_MODES = constraints/decode_engine.func.sdc constraints/decode_engine.shift.sdc
decode_engine_FLOW_SDC = flow/engine/flow.sdc
decode_engine_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
decode_engine_BLOCKS = decode_pod
# The routed-database ECO: setup sizing in the first round, and again in the second
# with the clk_cfg divider's clock delay and the electrical step, after the first
# round's changes, whose hold gates and routes left the matcher's paths from the
# clk_cfg settings 0.12 ns short at sign-off (flow/flow.mk)
decode_engine_ECO_FIRST_STEPS = split size fanout electrical clock hold antenna
decode_engine_ECO_SECOND_STEPS = size clock_delay electrical hold antenna
# A third for the hold that the clock delay moves, from fast-corner lists after it, and
# for slew at the pods' outputs: the pod's views from its routed database give each
# output pin its internal wire as capacitance (0.2 pF at pkt_tdata), which the views
# written at placement leave out, and which took 76 pins over the slew limit at sign-off
# The clock step there puts a buffer after the clk_bit root mux for all its loads, which
# the full layout of the fifth pass left at 151.7 ps of typical slew at the divider flop
decode_engine_ECO_THIRD_STEPS = electrical clock hold antenna
# A fourth for what the top's full run of the outline pass found once it read the pod's
# final views, where the three rounds before it had the views of the pod's tree stage:
# 66 pins over the slew limit on the pods' output nets (3.116 ns against 2.507), setup
# -0.071 ns at s_rec0_tvalid into pod 0 and hold -0.012 ns on one matcher scan path
decode_engine_ECO_FOURTH_STEPS = size electrical hold antenna
$(eval $(call flow_level,decode_engine))

.PHONY: content-dates-test
content-dates-test:
	python3 scripts/content_dates.py selftest

.PHONY: all test cases model-test unit bench function early floorplan-check-fails runner-fails signoff clean

all: test

# VERIFICATION
cases:
	python3 -m model.make_cases

model-test:
	python3 -m model.test_model

unit:
	tests/unit/pod/run.sh
	tests/unit/bit_recovery/run.sh
	tests/unit/frame_decoder/run.sh
	tests/unit/top/run.sh

bench:
	tests/bench/run.sh

# Stand-ins for the testbench binaries: verdict_fail prints failing verdicts and exits 0,
# as a testbench that ends in $finish does, and status_fail prints passing verdicts and
# exits 1. Every runner must fail on both, with the message for that reason.
RUNNER_BAD = build/runner_bad

runner_expect_fail = BUILD_DIR=$(abspath $(RUNNER_BAD)/$(1)) BENCH_BUILD=$(abspath $(RUNNER_BAD)/$(1)) \
  UNIT_NO_BUILD=1 BENCH_NO_BUILD=1 $(2) > $(RUNNER_BAD)/$(1)/$(notdir $(patsubst %/run.sh,%,$(2))).log 2>&1; \
  test $$? -ne 0 && grep -qF '$(3)' $(RUNNER_BAD)/$(1)/$(notdir $(patsubst %/run.sh,%,$(2))).log

runner-fails:
	rm -rf $(RUNNER_BAD)
	for standin in verdict_fail status_fail; do \
	  for binary in bit_recovery_tb obj_dir/frame_decoder_tb obj/decode_engine_tb; do \
	    install -D tests/cases/runner_bad/$$standin.sh $(RUNNER_BAD)/$$standin/$$binary || exit 1; \
	  done; \
	done
	$(call runner_expect_fail,verdict_fail,tests/unit/bit_recovery/run.sh,FAIL bit_recovery: no PASSED line)
	$(call runner_expect_fail,status_fail,tests/unit/bit_recovery/run.sh,FAIL bit_recovery: exit status 1)
	$(call runner_expect_fail,verdict_fail,tests/unit/frame_decoder/run.sh,FAIL frame_decoder: no PASS line)
	$(call runner_expect_fail,status_fail,tests/unit/frame_decoder/run.sh,FAIL frame_decoder: exit status 1)
	$(call runner_expect_fail,verdict_fail,tests/bench/run.sh,FAIL: BENCH FAIL 1 errors)
	$(call runner_expect_fail,status_fail,tests/bench/run.sh,FAIL (exit status 1): BENCH PASS)

# The two levels' runs go side by side with the unit tests and the pod's flow, which hold
# one thread most of the time. The top's mutant runs take FLOW_CORES (8 in CI) and set
# the length, and the pod's bench, coverage and mutant runs take 4 of the 15 cores
# beside them (573 s with -j 4 on a loaded machine).
POD_FUNCTION_CORES ?= 4

.PHONY: function function-pod function-engine
function: function-pod function-engine

function-pod:
	signoff run signoff/decode_pod.toml --only lock,design,bench,mutants,coverage -j $(POD_FUNCTION_CORES) \
	  --out build/signoff/function_pod

function-engine:
	signoff run signoff/decode_engine.toml --only lock,design,bench,mutants,coverage -j $(FLOW_CORES) --out build/signoff/function_engine

# The top is judged on its synthesized netlist, which needs the placed pod's views
early:
	signoff run signoff/decode_pod.toml --early build/decode_pod/results/3_3_place_gp.odb --out build/signoff/early_pod
	signoff run signoff/decode_engine.toml --early build/decode_engine/results/1_2_yosys.v --out build/signoff/early_engine

# The floorplan check must report exactly the misses planted in each bad case, and with
# the utilization listed as pending it must print that miss as listed and fail on the rest
FLOORPLAN_BAD = build/floorplan_bad

floorplan-check-fails:
	mkdir -p $(FLOORPLAN_BAD)
	! python3 scripts/check_floorplan.py decode_pod tests/cases/floorplan_bad/floorplan.json > $(FLOORPLAN_BAD)/decode_pod.txt
	grep "^MISS" $(FLOORPLAN_BAD)/decode_pod.txt | diff tests/cases/floorplan_bad/misses.txt -
	! python3 scripts/check_floorplan.py decode_engine tests/cases/floorplan_bad_engine/floorplan.json \
	  > $(FLOORPLAN_BAD)/decode_engine.txt
	grep "^MISS" $(FLOORPLAN_BAD)/decode_engine.txt | diff tests/cases/floorplan_bad_engine/misses.txt -
	printf 'floorplan_decode_pod_utilization  listed\n' > $(FLOORPLAN_BAD)/pending
	! python3 scripts/check_floorplan.py decode_pod tests/cases/floorplan_bad/floorplan.json $(FLOORPLAN_BAD)/pending \
	  > $(FLOORPLAN_BAD)/decode_pod_listed.txt
	grep -qx "LISTED decode_pod: utilization as the floorplan starts is 0.380, target 0.52 +- 0.03 (floorplan_decode_pod_utilization in the pending list)" \
	  $(FLOORPLAN_BAD)/decode_pod_listed.txt
	grep "^MISS" $(FLOORPLAN_BAD)/decode_pod_listed.txt | diff <(tail -n +2 tests/cases/floorplan_bad/misses.txt) -

# Four-state power-up through rst_n, on the synthesized netlists
XCHECK_WORK ?= build/h_checks
XCHECK_POD_NETLIST ?= build/decode_pod/results/1_2_yosys.v
XCHECK_ENGINE_NETLIST ?= build/decode_engine/results/1_2_yosys.v

.PHONY: reset-xcheck reset-xcheck-fails scan-shift scan-shift-fails
reset-xcheck:
	python3 scripts/reset_xcheck.py decode_pod --netlist $(XCHECK_POD_NETLIST) \
	  --out $(XCHECK_WORK)/reset_decode_pod
	python3 scripts/reset_xcheck.py decode_engine --netlist $(XCHECK_ENGINE_NETLIST) \
	  --pod-netlist $(XCHECK_POD_NETLIST) --out $(XCHECK_WORK)/reset_decode_engine

# Each bad case cuts the reset of the flop behind one control output, and exactly that
# output must be reported
reset-xcheck-fails:
	! python3 scripts/reset_xcheck.py decode_pod --netlist $(XCHECK_POD_NETLIST) \
	  --cut-resets tests/cases/reset_xcheck_bad/decode_pod.txt \
	  --out $(XCHECK_WORK)/reset_bad_decode_pod > /dev/null
	grep -qx "RESET XCHECK FAIL: pkt_tvalid" $(XCHECK_WORK)/reset_bad_decode_pod/report.txt
	! python3 scripts/reset_xcheck.py decode_engine --netlist $(XCHECK_ENGINE_NETLIST) \
	  --pod-netlist $(XCHECK_POD_NETLIST) --cut-resets tests/cases/reset_xcheck_bad/decode_engine.txt \
	  --out $(XCHECK_WORK)/reset_bad_decode_engine > /dev/null
	grep -qx "RESET XCHECK FAIL: m_res_tlast" $(XCHECK_WORK)/reset_bad_decode_engine/report.txt

# Shift through every chain of one level's final netlist
SHIFT_LEVEL ?= decode_pod
SHIFT_NETLIST ?= build/$(SHIFT_LEVEL)/results/6_final.v
SHIFT_CHAINS ?= build/$(SHIFT_LEVEL)/reports/scan_chains.json
SHIFT_POD_NETLIST ?= build/decode_pod/results/6_final.v
SHIFT_POD_CHAINS ?= build/decode_pod/reports/scan_chains.json
SHIFT_ARGS = $(SHIFT_LEVEL) --netlist $(SHIFT_NETLIST) --chains $(SHIFT_CHAINS) \
  --pod-netlist $(SHIFT_POD_NETLIST) --pod-chains $(SHIFT_POD_CHAINS)

scan-shift:
	python3 scripts/scan_shift.py $(SHIFT_ARGS) --out $(XCHECK_WORK)/scan_$(SHIFT_LEVEL)

# The bad case leaves one flop out of a chain, and that chain alone must fail
scan-shift-fails:
	! python3 scripts/scan_shift.py $(SHIFT_ARGS) --bypass tests/cases/scan_shift_bad/$(SHIFT_LEVEL).txt \
	  --out $(XCHECK_WORK)/scan_bad_$(SHIFT_LEVEL) > /dev/null
	grep -qx "SCAN SHIFT FAIL: chains $$(awk '{ print $$2 }' tests/cases/scan_shift_bad/$(SHIFT_LEVEL).txt)" \
	  $(XCHECK_WORK)/scan_bad_$(SHIFT_LEVEL)/report.txt

# CI: the README's test command. The unit tests, the mutant runs and the pod's flow go
# side by side; the unit tests had run alone ahead of them for 6.5 minutes.
test: model-test floorplan-check-fails runner-fails content-dates-test
	$(MAKE) -j4 unit function-pod function-engine test-flow

# The pod is placed here without the placer's timing- and routability-driven modes,
# which took 502 s of the 1,242 s of the CI run of commit 93b2655: the level checks and
# the early sign-off run that follow judge its constraints, area, outline and pins,
# which those modes do not change. Its slack figures at placement come from the
# release flow (make signoff), which places with both modes.
.PHONY: test-flow
test-flow:
	$(MAKE) decode_pod-ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) decode_pod-placed-views
	$(MAKE) decode_engine-synth
	$(MAKE) early
	$(MAKE) reset-xcheck reset-xcheck-fails

# ECO: cells that share a net's name take a suffix in the final database and netlist
.PHONY: decode_engine-rename-cells
decode_engine-rename-cells:
	$(decode_engine_ORFS) vars > /dev/null
	bash -c '. $(abspath $(decode_engine_WORK))/objects/vars.sh && SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	  openroad -exit -no_splash $(FLOW_ROOT)/flow/engine/rename_cells.tcl'

# SIGN-OFF
# Every level to GDS, with the top's level checks once it is placed, then the command
# and the project's own checks; -k lets every check report before the target fails
signoff:
	$(MAKE) decode_pod-route
	$(MAKE) decode_pod-eco-from-route
	$(MAKE) decode_pod-after-eco
	$(MAKE) decode_pod-views
	$(MAKE) decode_engine-ci
	$(MAKE) decode_engine-route
	$(MAKE) decode_engine-eco-from-route
	$(MAKE) decode_engine-after-eco
	$(MAKE) decode_engine-rename-cells
	$(MAKE) views
	$(MAKE) -k signoff-runs own-checks

.PHONY: signoff-runs own-checks scan-shift-levels
signoff-runs:
	signoff run signoff/decode_pod.toml --out build/signoff/decode_pod
	signoff run signoff/decode_engine.toml --out build/signoff/decode_engine

own-checks: reset-xcheck scan-shift-levels flat-timing clock-report port-timing \
  decode_pod-open-paths decode_engine-open-paths

# HAND-OFF
# Both levels from their final databases (flow/flow.mk), then the clock report. The
# report is handed over with the verdict that it gives, so the target fails only where
# a session could not measure, not on the skew, insertion or trunk mismatch it finds.
.PHONY: views views-check-fails
views:
	$(MAKE) decode_pod-handoff
	$(MAKE) decode_engine-handoff
	mkdir -p build/h_sta
	rm -f build/h_sta/$(HIER_DATA)/clock_report.txt
	-python3 scripts/hier_timing.py clocks --data $(HIER_DATA) > build/h_sta/clock_report.log 2>&1
	test -f build/h_sta/$(HIER_DATA)/clock_report.txt
	! grep "^FAIL" build/h_sta/$(HIER_DATA)/clock_report.txt | grep -v -E ": \S+ \S+ (insertion|skew) |trunk mismatch"
	cp build/h_sta/$(HIER_DATA)/clock_report.txt $(HANDOFF_ROOT)/decode_engine/clock_report.txt
	grep "^Result" $(HANDOFF_ROOT)/decode_engine/clock_report.txt

# The SDC check must fail on each bad copy of the pod's functional SDC at the slow
# corner: a port name that the netlist lacks, the sign-off SDC itself, which sources the
# sign-off command's helper, and a setup uncertainty changed from 0.15 to 0.25 ns,
# which loads but times otherwise. The written file beside them must pass.
VIEWS_BAD = $(decode_pod_WORK)/handoff/bad
VIEWS_CHECK = python3 scripts/handoff.py check $(decode_pod_HANDOFF_ARGS) --mode func --corner slow
VIEWS_WRITTEN = $(HANDOFF_ROOT)/decode_pod/decode_pod_func_slow.sdc
views-check-fails:
	mkdir -p $(VIEWS_BAD)
	$(VIEWS_CHECK) --file $(VIEWS_WRITTEN)
	sed 's/get_ports {pkt_tready}/get_ports {pkt_ready}/' $(VIEWS_WRITTEN) > $(VIEWS_BAD)/port_name.sdc
	! $(VIEWS_CHECK) --file $(VIEWS_BAD)/port_name.sdc > $(VIEWS_BAD)/port_name.txt
	grep -q "port 'pkt_ready' not found" $(VIEWS_BAD)/port_name.txt
	cp constraints/decode_pod.func.sdc $(VIEWS_BAD)/signoff_helper.sdc
	! $(VIEWS_CHECK) --file $(VIEWS_BAD)/signoff_helper.sdc > $(VIEWS_BAD)/signoff_helper.txt
	grep -q "sources /opt/signoff/sdc.tcl, which is not handed over" $(VIEWS_BAD)/signoff_helper.txt
	sed 's/^set_clock_uncertainty -setup 0.1500 clk_bit$$/set_clock_uncertainty -setup 0.2500 clk_bit/' \
	  $(VIEWS_WRITTEN) > $(VIEWS_BAD)/uncertainty.sdc
	! cmp -s $(VIEWS_WRITTEN) $(VIEWS_BAD)/uncertainty.sdc
	! $(VIEWS_CHECK) --file $(VIEWS_BAD)/uncertainty.sdc > $(VIEWS_BAD)/uncertainty.txt
	grep -q "^SDC CHECK FAIL: setup .* ns here, .* ns where it was written" $(VIEWS_BAD)/uncertainty.txt

# The layout pictures of the run records and the README (scripts/layout_picture.py), from
# the final DEFs, Metal2 to TopMetal1; the block shows the pods as their abstracts
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
PICTURE_LAYERS = Metal2 Metal3 Metal4 Metal5 TopMetal1
.PHONY: pictures
pictures:
	PICTURE_LAYERS="$(PICTURE_LAYERS)" $(or $(PYTHON_EXE),python3) scripts/layout_picture.py \
	  build/decode_pod/results/6_final.def runs/pod_routed.png 600 800 $(PICTURE_LEFS)
	PICTURE_LAYERS="$(PICTURE_LAYERS)" $(or $(PYTHON_EXE),python3) scripts/layout_picture.py \
	  build/decode_engine/results/6_final.def runs/engine_routed.png 2000 800 $(PICTURE_LEFS) \
	  build/decode_pod/views/decode_pod.lef

# Depth of the pod's clock tree for other distances between buffers, from its placed
# database, without balancing or repair (scripts/cts_probe.tcl; ESTIMATES)
CTS_PROBE_DISTANCES ?= 100 200 300 500
.PHONY: decode_pod-cts-probe
decode_pod-cts-probe:
	$(decode_pod_ORFS) vars > /dev/null
	mkdir -p build/cts_probe
	for distance in $(CTS_PROBE_DISTANCES); do \
	  PROBE_DISTANCE=$$distance PROBE_REPORT=$(abspath build/cts_probe)/decode_pod_$$distance.txt \
	    bash -c '. $(abspath $(decode_pod_WORK))/objects/vars.sh 2> /dev/null; CORNERS=slow \
	    SCRIPTS_DIR=$(FLOW_HOME)/scripts timeout 30m openroad -exit -no_splash -threads 1 \
	    $(FLOW_ROOT)/scripts/cts_probe.tcl' > build/cts_probe/decode_pod_$$distance.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/cts_probe/decode_pod_*.txt; exit $$status

scan-shift-levels:
	$(MAKE) scan-shift SHIFT_LEVEL=decode_pod
	$(MAKE) scan-shift SHIFT_LEVEL=decode_engine

clean:
	rm -rf build/decode_pod build/decode_engine build/signoff

# Abstract of the placed pod, for the top's placement before the pod is routed
.PHONY: decode_pod-placed-views
decode_pod-placed-views:
	mkdir -p build/decode_pod/views
	for corner in slow typ fast; do \
	  $(decode_pod_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_3_place_gp CORNERS=$$corner || exit 1; \
	  cp $(decode_pod_RESULTS)/decode_pod_$$corner.lib build/decode_pod/views/decode_pod_$$corner.lib || exit 1; \
	done
	cp $(decode_pod_RESULTS)/decode_pod.lef build/decode_pod/views/decode_pod.lef
	python3 scripts/abstract_obs.py build/decode_pod/views/decode_pod.lef --layers $(VIEW_OBS_LAYERS)

# TIMING THROUGH THE HIERARCHY
# HIER_DATA=estimate times placement-estimated inputs from hier-estimate, and marks every report so
HIER_DATA ?= final
HIER_CASES = tests/cases/hier_timing
HIER_POD_ODB ?= build/decode_pod/results/4_cts.odb
HIER_TOP_ODB ?= build/decode_engine/results/3_3_place_gp.odb
HIER_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: flat-timing clock-report port-timing hier-estimate flat-timing-fails clock-report-fails port-timing-fails
flat-timing:
	python3 scripts/hier_timing.py flat --data $(HIER_DATA)

clock-report:
	python3 scripts/hier_timing.py clocks --data $(HIER_DATA)

port-timing:
	python3 scripts/hier_timing.py ports --data $(HIER_DATA)

hier-estimate:
	mkdir -p build/h_sta/estimate
	ESTIMATE_LIBS="$(HIER_SLOW_LIBS)" ESTIMATE_ODB=$(HIER_POD_ODB) \
	  ESTIMATE_VERILOG=build/h_sta/estimate/decode_pod.v ESTIMATE_SPEF=build/h_sta/estimate/decode_pod.spef \
	  openroad -no_splash -exit -threads 2 scripts/estimate_level.tcl > build/h_sta/estimate/decode_pod.log 2>&1
	ESTIMATE_LIBS="$(HIER_SLOW_LIBS) build/decode_pod/views/decode_pod_slow.lib" ESTIMATE_ODB=$(HIER_TOP_ODB) \
	  ESTIMATE_VERILOG=build/h_sta/estimate/decode_engine.v ESTIMATE_SPEF=build/h_sta/estimate/decode_engine.spef \
	  openroad -no_splash -exit -threads 2 scripts/estimate_level.tcl > build/h_sta/estimate/decode_engine.log 2>&1

# Each bad case must fail with its own message, and the pass case beside them must pass
hier_expect_fail = python3 scripts/hier_timing.py $(1) --data $(HIER_CASES)/$(2).json \
  > build/h_sta/cases/$(2).$(1).log 2>&1; test $$? -eq 1 && grep -q -E '$(3)' build/h_sta/cases/$(2).$(1).log

flat-timing-fails:
	mkdir -p build/h_sta/cases
	python3 scripts/hier_timing.py flat --data $(HIER_CASES)/pass.json > build/h_sta/cases/pass.flat.log
	$(call hier_expect_fail,flat,slow_clocks,FAIL func slow: setup WNS -)
	$(call hier_expect_fail,flat,slow_clocks,FAIL func fast: u_pod0 clk_core to clk_bit hold slack -)
	$(call hier_expect_fail,flat,missing_spef,missing input FLAT_POD_SPEF)
	$(call hier_expect_fail,flat,partial_spef,drivers have no parasitics)
	$(call hier_expect_fail,flat,unknown_cell,instances have no Liberty cell)

clock-report-fails:
	mkdir -p build/h_sta/cases
	python3 scripts/hier_timing.py clocks --data $(HIER_CASES)/pass.json > build/h_sta/cases/pass.clocks.log
	$(call hier_expect_fail,clocks,slow_clocks,FAIL slow: u_pod0 clk_bit insertion 5\.)
	$(call hier_expect_fail,clocks,slow_clocks,FAIL fast: block clk_bit skew)
	$(call hier_expect_fail,clocks,slow_clocks,FAIL slow: u_pod1 trunk mismatch \+0\.)

port-timing-fails:
	mkdir -p build/h_sta/cases
	python3 scripts/hier_timing.py ports --data $(HIER_CASES)/pass.json > build/h_sta/cases/pass.ports.log
	$(call hier_expect_fail,ports,outside_late,FAIL slow: output port hold slack -)
