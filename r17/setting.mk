# ============================================================================
# setting.mk - prints one setting of a flow configuration
# ============================================================================

# make -f r17/setting.mk SETTING=NAME R17_CONFIG=FILE prints the value that
# the configuration, with the files it includes, gives NAME.
DESIGN_HOME   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
include $(R17_CONFIG)

print:
	@echo $($(SETTING))
