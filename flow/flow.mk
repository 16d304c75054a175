FLOW_CORES ?= 4
# A pod's detailed route with its antenna rounds ran past 2 h on the third pass
FLOW_TIME_LIMIT ?= 4h
FLOW_CHECK_STAGE ?= 3_3_place_gp
# Routing and supply layers that a block's abstract obstructs over its whole outline
VIEW_OBS_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

define flow_level
$(1)_TOP ?= $(1)
$(1)_WORK ?= build/$(1)
$(1)_MODES ?= $$($(1)_SDC)
$(1)_FLOW_SDC ?= $$($(1)_SDC)

$(1)_RESULTS = $$(abspath $$($(1)_WORK))/results
$(1)_REPORTS = $$(abspath $$($(1)_WORK))/reports

# -j1: the flow's rules for a stage's SDC and database race under a parallel make
$(1)_ORFS = timeout $$(FLOW_TIME_LIMIT) $$(MAKE) -j1 --no-print-directory \
	-f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) \
	DESIGN_NAME=$$($(1)_TOP) \
	DESIGN_NICKNAME=$(1) \
	SDC_FILE=$$(abspath $$($(1)_FLOW_SDC)) \
	LEVEL_SDC=$$(abspath $$($(1)_FLOW_SDC)) \
	FLOW_ROOT=$$(FLOW_ROOT) \
	WORK_HOME=$$(abspath $$($(1)_WORK)) \
	RESULTS_DIR=$$($(1)_RESULTS) \
	LOG_DIR=$$(abspath $$($(1)_WORK))/logs \
	REPORTS_DIR=$$($(1)_REPORTS) \
	OBJECTS_DIR=$$(abspath $$($(1)_WORK))/objects \
	NUM_CORES=$$(FLOW_CORES) \
	$$($(1)_VARS)

# STAGES
.PHONY: $(1)-synth $(1)-floorplan $(1)-place-gp $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth:
	$$($(1)_ORFS) synth

$(1)-floorplan:
	$$($(1)_ORFS) floorplan

$(1)-place-gp:
	$$($(1)_ORFS) 3_3_place_gp

$(1)-place:
	$$($(1)_ORFS) place

$(1)-cts:
	$$($(1)_ORFS) cts

$(1)-grt:
	$$($(1)_ORFS) grt

$(1)-route:
	$$($(1)_ORFS) route

$(1)-final:
	$$($(1)_ORFS) finish

# One step from the saved database before it, with no rerun of the steps upstream
$(1)-do-%:
	$$($(1)_ORFS) do-$$*

# ECO
# The routed-database ECO (flow/eco_route.tcl), which a level's config runs as the
# detailed route's last step, on a routed database saved by a run without it; the
# steps after it are then run again with the do- targets
.PHONY: $(1)-eco
$(1)-eco:
	$$($(1)_ORFS) vars > /dev/null
	bash -c '. $$(abspath $$($(1)_WORK))/objects/vars.sh 2> /dev/null; \
	  SCRIPTS_DIR=$$(FLOW_HOME)/scripts FLOW_ROOT=$$(FLOW_ROOT) timeout $$(FLOW_TIME_LIMIT) \
	  openroad -exit -no_splash -threads $$(FLOW_CORES) $$(FLOW_ROOT)/flow/eco_saved.tcl' \
	  2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco.log; exit $$$${PIPESTATUS[0]}

# VIEWS
# One session for each corner, because with several corners loaded every timing view
# gets the slow corner's clock to output. The views come from the saved final database
# as it stands, so that no upstream step reruns, or from an earlier stage's database
# (VIEW_SOURCE=4_cts) so that the top can be laid out while the block is routed.
.PHONY: $(1)-views
$(1)-views:
	mkdir -p $$(abspath $$($(1)_WORK))/views
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) do-generate_abstract CORNERS=$$$$corner $$(if $$(VIEW_SOURCE),ABSTRACT_SOURCE=$$(VIEW_SOURCE)) || exit 1; \
	  cp $$($(1)_RESULTS)/$$($(1)_TOP)_$$$$corner.lib $$(abspath $$($(1)_WORK))/views/$(1)_$$$$corner.lib || exit 1; \
	done
	cp $$($(1)_RESULTS)/$$($(1)_TOP).lef $$(abspath $$($(1)_WORK))/views/$(1).lef
	python3 $$(FLOW_ROOT)/scripts/abstract_obs.py $$(abspath $$($(1)_WORK))/views/$(1).lef --layers $$(VIEW_OBS_LAYERS)

# CHECKS
.PHONY: $(1)-check $(1)-ci $(1)-clean
$(1)-check:
	$$($(1)_ORFS) vars > /dev/null
	mkdir -p $$($(1)_REPORTS)
	rm -f $$($(1)_REPORTS)/floorplan.json
	layout=1; status=0; \
	for sdc in $$(abspath $$($(1)_MODES)); do \
	  LEVEL=$(1) LEVEL_MODE_SDC=$$$$sdc LEVEL_LAYOUT=$$$$layout LEVEL_STAGE=$$(FLOW_CHECK_STAGE) \
	  LEVEL_REPORTS=$$($(1)_REPORTS) \
	  bash -c '. $$(abspath $$($(1)_WORK))/objects/vars.sh 2> /dev/null; \
	    SCRIPTS_DIR=$$(FLOW_HOME)/scripts timeout 15m openroad -exit -no_splash -threads $$(FLOW_CORES) $$(FLOW_ROOT)/flow/check_level.tcl' \
	    > $$($(1)_REPORTS)/check_$$$$(basename $$$$sdc .sdc).log 2>&1 || status=1; \
	  grep -E "^(CHECK FAIL|check_level|setup )" $$($(1)_REPORTS)/check_$$$$(basename $$$$sdc .sdc).log; \
	  layout=0; \
	done; \
	python3 $$(FLOW_ROOT)/scripts/check_floorplan.py $(1) $$($(1)_REPORTS)/floorplan.json || status=1; \
	exit $$$$status

$(1)-ci:
	$$($(1)_ORFS) $$(FLOW_CHECK_STAGE)
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-check

$(1)-clean:
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects
endef

# SELF TEST
# The floorplan check must report misses on every bad case, for the level the case names
FLOW_BAD_CASES ?= $(wildcard $(FLOW_ROOT)/tests/cases/floorplan_bad*/floorplan.json)

.PHONY: flow-selftest
flow-selftest:
	for report in $(FLOW_BAD_CASES); do \
	  level=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["level"])' $$report); \
	  python3 $(FLOW_ROOT)/scripts/check_floorplan.py $$level $$report; \
	  test $$? -eq 1 || exit 1; \
	done
