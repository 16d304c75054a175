FLOW_CORES ?= 4
# A pod's detailed route with its antenna rounds ran past 2 h on the third pass
FLOW_TIME_LIMIT ?= 4h
FLOW_CHECK_STAGE ?= 3_3_place_gp
# Steps of the routed-database ECO's rounds (flow/eco_route.tcl), unless a level sets
# its own (<level>_ECO_FIRST_STEPS, ..._SECOND_STEPS); a level with
# <level>_ECO_THIRD_STEPS gets a third round on the second's result
ECO_FIRST_STEPS ?= split fanout electrical clock hold antenna
ECO_SECOND_STEPS ?= hold antenna
# Setup sizing (step "size", flow/eco_size.tcl): the least gain in worst slack through
# a cell for a larger drive, and the most sizes tried in a round
export ECO_SIZE_GAIN ?= 0.005
export ECO_SIZE_TRIALS ?= 10000
# Chains of the resizer's setup buffers (step "unchain", flow/eco_unchain.tcl): the
# shortest chain taken out
export ECO_UNCHAIN_LENGTH ?= 3
# Capacitance factors of the ECO's slow and fast extracted wires (flow/eco_extract.tcl)
export ECO_CAP_SLOW ?= 1.12
export ECO_CAP_FAST ?= 0.88
# Routing and supply layers that a block's abstract obstructs over its whole outline
VIEW_OBS_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
# Hand-off: its folder, the stage whose database it is written from, and the sessions
# run side by side with their threads
HANDOFF_ROOT ?= build/handoff
HANDOFF_SOURCE ?= 6_final
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2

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
# The routed-database ECO (flow/eco_route.tcl) on the routed database that the router
# left (5_2_route_routed.odb, copied from 5_2_route.odb when missing, or always by
# <level>-eco-from-route), in two rounds, each in a session of its own after an
# extraction in another: the extraction never shares a session with the router.
# The second round writes 5_2_route.odb, whose extraction gives the figures. The steps after it are
# then run again with the do- targets or the stage targets.
$(1)_ECO_SESSION = bash -c '. $$(abspath $$($(1)_WORK))/objects/vars.sh 2> /dev/null; \
	  SCRIPTS_DIR=$$(FLOW_HOME)/scripts FLOW_ROOT=$$(FLOW_ROOT) timeout $$(FLOW_TIME_LIMIT) \
	  openroad -exit -no_splash -threads $$(FLOW_CORES) $$(FLOW_ROOT)/flow/$$$$0' 
.PHONY: $(1)-eco $(1)-eco-second $(1)-eco-third $(1)-eco-fourth $(1)-eco-close $(1)-eco-from-route $(1)-after-eco
# The ECO's result is recognised by its checksum, so that a second make does not take
# it for the router's database and run the ECO on it again. The copy stands on a line
# of its own, without $$(MAKE), so that make -n does not run it.
$(1)-eco-from-route:
	md5sum --status -c $$($(1)_RESULTS)/5_2_route.eco.md5 2> /dev/null || \
	  cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_routed.odb
	md5sum --status -c $$($(1)_RESULTS)/5_2_route.eco.md5 2> /dev/null || \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco

# fill, the final report and the GDS from the ECO's 5_2_route.odb
$(1)-after-eco:
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(1)-eco:
	$$($(1)_ORFS) vars > /dev/null
	test -f $$($(1)_RESULTS)/5_2_route_routed.odb || \
	  cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_routed.odb
	ECO_EXTRACT_DB=5_2_route_routed.odb ECO_EXTRACT_SPEF=$$($(1)_RESULTS)/5_2_route_routed.spef \
	  $$($(1)_ECO_SESSION) eco_extract.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_extract.log; \
	  exit $$$${PIPESTATUS[0]}
	rm -f $$($(1)_RESULTS)/5_2_route_routed.hold
	for sdc in $$(abspath $$($(1)_MODES)); do \
	  log=$$(abspath $$($(1)_WORK))/logs/5_2_eco_hold_1_$$$$(basename $$$$sdc .sdc).log; \
	  ECO_HOLD_DB=5_2_route_routed.odb ECO_HOLD_SPEF=$$($(1)_RESULTS)/5_2_route_routed_fast.spef ECO_HOLD_SDC=$$$$sdc \
	    ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_routed.hold $$($(1)_ECO_SESSION) eco_hold_list.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	  grep "^eco_hold_list:" $$$$log; \
	done
	ECO_ROUND=1 ECO_STEPS="$$(or $$($(1)_ECO_FIRST_STEPS),$$(ECO_FIRST_STEPS))" ECO_INPUT=5_2_route_routed.odb \
	  ECO_SPEF=$$($(1)_RESULTS)/5_2_route_routed.spef ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_routed.hold \
	  $$($(1)_ECO_SESSION) eco_saved.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_1.log; \
	  exit $$$${PIPESTATUS[0]}
	cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_eco1.odb
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-second

# The second round alone, from the first round's saved database (5_2_route_eco1.odb)
$(1)-eco-second:
	$$($(1)_ORFS) vars > /dev/null
	ECO_EXTRACT_DB=5_2_route_eco1.odb ECO_EXTRACT_SPEF=$$($(1)_RESULTS)/5_2_route_eco1.spef \
	  $$($(1)_ECO_SESSION) eco_extract.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_extract_1.log; \
	  exit $$$${PIPESTATUS[0]}
	rm -f $$($(1)_RESULTS)/5_2_route_eco1.hold
	for sdc in $$(abspath $$($(1)_MODES)); do \
	  log=$$(abspath $$($(1)_WORK))/logs/5_2_eco_hold_2_$$$$(basename $$$$sdc .sdc).log; \
	  ECO_HOLD_DB=5_2_route_eco1.odb ECO_HOLD_SPEF=$$($(1)_RESULTS)/5_2_route_eco1_fast.spef ECO_HOLD_SDC=$$$$sdc \
	    ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco1.hold $$($(1)_ECO_SESSION) eco_hold_list.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	  grep "^eco_hold_list:" $$$$log; \
	done
	ECO_ROUND=2 ECO_STEPS="$$(or $$($(1)_ECO_SECOND_STEPS),$$(ECO_SECOND_STEPS))" ECO_INPUT=5_2_route_eco1.odb \
	  ECO_SPEF=$$($(1)_RESULTS)/5_2_route_eco1.spef ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco1.hold \
	  $$($(1)_ECO_SESSION) eco_saved.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_2.log; \
	  exit $$$${PIPESTATUS[0]}
	$$(if $$($(1)_ECO_THIRD_STEPS),cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_eco2.odb)
	$$(if $$($(1)_ECO_THIRD_STEPS),$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-third)
	$$(if $$($(1)_ECO_THIRD_STEPS),,$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-close)

# The third round alone, from the second round's saved database (5_2_route_eco2.odb)
$(1)-eco-third:
	$$($(1)_ORFS) vars > /dev/null
	ECO_EXTRACT_DB=5_2_route_eco2.odb ECO_EXTRACT_SPEF=$$($(1)_RESULTS)/5_2_route_eco2.spef \
	  $$($(1)_ECO_SESSION) eco_extract.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_extract_2.log; \
	  exit $$$${PIPESTATUS[0]}
	rm -f $$($(1)_RESULTS)/5_2_route_eco2.hold
	for sdc in $$(abspath $$($(1)_MODES)); do \
	  log=$$(abspath $$($(1)_WORK))/logs/5_2_eco_hold_3_$$$$(basename $$$$sdc .sdc).log; \
	  ECO_HOLD_DB=5_2_route_eco2.odb ECO_HOLD_SPEF=$$($(1)_RESULTS)/5_2_route_eco2_fast.spef ECO_HOLD_SDC=$$$$sdc \
	    ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco2.hold $$($(1)_ECO_SESSION) eco_hold_list.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	  grep "^eco_hold_list:" $$$$log; \
	done
	ECO_ROUND=3 ECO_STEPS="$$($(1)_ECO_THIRD_STEPS)" ECO_INPUT=5_2_route_eco2.odb \
	  ECO_SPEF=$$($(1)_RESULTS)/5_2_route_eco2.spef ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco2.hold \
	  $$($(1)_ECO_SESSION) eco_saved.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_3.log; \
	  exit $$$${PIPESTATUS[0]}
	$$(if $$($(1)_ECO_FOURTH_STEPS),cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_eco3.odb)
	$$(if $$($(1)_ECO_FOURTH_STEPS),$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-fourth)
	$$(if $$($(1)_ECO_FOURTH_STEPS),,$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-close)

# The fourth round alone, from the third round's saved database (5_2_route_eco3.odb)
$(1)-eco-fourth:
	$$($(1)_ORFS) vars > /dev/null
	ECO_EXTRACT_DB=5_2_route_eco3.odb ECO_EXTRACT_SPEF=$$($(1)_RESULTS)/5_2_route_eco3.spef \
	  $$($(1)_ECO_SESSION) eco_extract.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_extract_3.log; \
	  exit $$$${PIPESTATUS[0]}
	rm -f $$($(1)_RESULTS)/5_2_route_eco3.hold
	for sdc in $$(abspath $$($(1)_MODES)); do \
	  log=$$(abspath $$($(1)_WORK))/logs/5_2_eco_hold_4_$$$$(basename $$$$sdc .sdc).log; \
	  ECO_HOLD_DB=5_2_route_eco3.odb ECO_HOLD_SPEF=$$($(1)_RESULTS)/5_2_route_eco3_fast.spef ECO_HOLD_SDC=$$$$sdc \
	    ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco3.hold $$($(1)_ECO_SESSION) eco_hold_list.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	  grep "^eco_hold_list:" $$$$log; \
	done
	ECO_ROUND=4 ECO_STEPS="$$($(1)_ECO_FOURTH_STEPS)" ECO_INPUT=5_2_route_eco3.odb \
	  ECO_SPEF=$$($(1)_RESULTS)/5_2_route_eco3.spef ECO_HOLD_LIST=$$($(1)_RESULTS)/5_2_route_eco3.hold \
	  $$($(1)_ECO_SESSION) eco_saved.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_4.log; \
	  exit $$$${PIPESTATUS[0]}
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-eco-close

# The last round's 5_2_route.odb, extracted, and its checksum
$(1)-eco-close:
	$$($(1)_ORFS) vars > /dev/null
	ECO_EXTRACT_DB=5_2_route.odb ECO_EXTRACT_SPEF=$$($(1)_RESULTS)/5_2_route_eco.spef \
	  $$($(1)_ECO_SESSION) eco_extract.tcl 2>&1 | tee $$(abspath $$($(1)_WORK))/logs/5_2_eco_after.log; \
	  exit $$$${PIPESTATUS[0]}
	cd $$($(1)_RESULTS) && md5sum 5_2_route.odb > 5_2_route.eco.md5

# VIEWS
# One session for each corner, because with several corners loaded every timing view
# gets the slow corner's clock to output. The views come from the saved final database
# as it stands, so that no upstream step reruns, or from an earlier stage's database
# (VIEW_SOURCE=4_cts) so that the top can be laid out while the block is routed.
# These are the views that the top's flow and sign-off read, one for each corner and
# both modes, written under the flow's SDC. A view written under the functional sign-off
# SDC holds scan_en at 0, so its scan_out pins have no arc, and the top's shift mode and
# its repairs, which leave scan_en free, would lose the chains out of the pods. The
# hand-off below writes the views of each mode instead.
.PHONY: $(1)-views
$(1)-views:
	mkdir -p $$(abspath $$($(1)_WORK))/views
	for corner in slow typ fast; do \
	  $$($(1)_ORFS) do-generate_abstract CORNERS=$$$$corner $$(if $$(VIEW_SOURCE),ABSTRACT_SOURCE=$$(VIEW_SOURCE)) || exit 1; \
	  cp $$($(1)_RESULTS)/$$($(1)_TOP)_$$$$corner.lib $$(abspath $$($(1)_WORK))/views/$(1)_$$$$corner.lib || exit 1; \
	done
	cp $$($(1)_RESULTS)/$$($(1)_TOP).lef $$(abspath $$($(1)_WORK))/views/$(1).lef
	python3 $$(FLOW_ROOT)/scripts/abstract_obs.py $$(abspath $$($(1)_WORK))/views/$(1).lef --layers $$(VIEW_OBS_LAYERS)

# HAND-OFF
# GDS, netlist, abstract and extracted wires of the final database, with the resolved
# SDC and the timing view of each mode and corner (scripts/handoff.py), under
# HANDOFF_ROOT/<level>. Hardened blocks (<level>_BLOCKS) are timed by their own
# hand-off views, so they are written first. An earlier stage (HANDOFF_SOURCE=3_3_place_gp)
# serves to try the scripts before the level is routed: it has no GDS, and its wires
# are placement estimates, which the folder's ESTIMATE file notes.
$(1)_HANDOFF_ARGS = $(1) --macros $$($(1)_MACROS) --blocks $$($(1)_BLOCKS) \
	--root $$(HANDOFF_ROOT) --work $$($(1)_WORK)/handoff --jobs $$(HANDOFF_JOBS) --threads $$(HANDOFF_THREADS)
.PHONY: $(1)-handoff
$(1)-handoff:
	python3 $$(FLOW_ROOT)/scripts/handoff.py build $$($(1)_HANDOFF_ARGS) \
	  --db $$($(1)_RESULTS)/$$(HANDOFF_SOURCE).odb --sdc $$($(1)_MODES) --obs-layers $$(VIEW_OBS_LAYERS) \
	  $$(if $$(filter 6_final,$$(HANDOFF_SOURCE)),--gds $$($(1)_RESULTS)/6_final.gds) \
	  $$(if $$(filter 2_% 3_% 4_%,$$(HANDOFF_SOURCE)),--estimate)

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
	python3 $$(FLOW_ROOT)/scripts/check_floorplan.py $(1) $$($(1)_REPORTS)/floorplan.json $$(FLOW_ROOT)/signoff/pending || status=1; \
	exit $$$$status

# Wires with a path of one point (flow/eco_open_paths.tcl) in a saved database, by
# default the final one
.PHONY: $(1)-open-paths
$(1)-open-paths:
	OPEN_PATHS_DB=$$(or $$(OPEN_PATHS_DB),$$($(1)_RESULTS)/6_final.odb) FLOW_ROOT=$$(FLOW_ROOT) \
	  timeout 30m openroad -exit -no_splash -threads 2 $$(FLOW_ROOT)/flow/open_paths.tcl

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
