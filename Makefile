SHELL := /bin/bash
FLOW_CORES ?= 4
export FLOW_CORES

include flow/flow.mk

# LEVELS
decode_pod_TOP = decode_pod
decode_pod_CONFIG = flow/pod/config.mk
decode_pod_SDC = constraints/decode_pod.func.sdc
decode_pod_MODES = constraints/decode_pod.func.sdc constraints/decode_pod.shift.sdc
decode_pod_FLOW_SDC = flow/pod/flow.sdc
$(eval $(call flow_level,decode_pod))

decode_engine_TOP = decode_engine
decode_engine_CONFIG = flow/engine/config.mk
decode_engine_SDC = constraints/decode_engine.func.sdc
decode_engine_MODES = constraints/decode_engine.func.sdc constraints/decode_engine.shift.sdc
decode_engine_FLOW_SDC = flow/engine/flow.sdc
$(eval $(call flow_level,decode_engine))

.PHONY: all test cases model-test unit bench function early floorplan-check-fails signoff clean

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

function:
	signoff run signoff/decode_pod.toml --only lock,design,coverage --out build/signoff/function_pod
	signoff run signoff/decode_engine.toml --only lock,design,bench,mutants,coverage -j $(FLOW_CORES) --out build/signoff/function_engine

# The top is judged on its synthesized netlist, which needs the placed pod's views
early:
	signoff run signoff/decode_pod.toml --early build/decode_pod/results/3_3_place_gp.odb --out build/signoff/early_pod
	signoff run signoff/decode_engine.toml --early build/decode_engine/results/1_2_yosys.v --out build/signoff/early_engine

# The floorplan check must find the misses planted in each bad case
floorplan-check-fails:
	! python3 scripts/check_floorplan.py decode_pod tests/cases/floorplan_bad/floorplan.json
	! python3 scripts/check_floorplan.py decode_engine tests/cases/floorplan_bad_engine/floorplan.json

# CI: the README's test command
test: model-test unit function floorplan-check-fails decode_pod-ci
	$(MAKE) decode_pod-placed-views
	$(MAKE) decode_engine-synth
	$(MAKE) early

# SIGN-OFF
signoff:
	$(MAKE) decode_pod-final
	$(MAKE) decode_pod-views
	$(MAKE) decode_engine-final
	signoff run signoff/decode_pod.toml
	signoff run signoff/decode_engine.toml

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
