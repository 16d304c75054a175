include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk

decode_engine_TOP = decode_engine
decode_engine_CONFIG = flow/engine/config.mk
decode_engine_SDC = constraints/decode_engine.func.sdc
decode_engine_MODES = constraints/decode_engine.func.sdc constraints/decode_engine.shift.sdc
$(eval $(call flow_level,decode_engine))
