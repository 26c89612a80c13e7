# Bad flow settings: the capture configuration with signals allowed on M7, which
# scripts/check_floorplan.tcl must refuse
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/dmc_capture/config.mk
export MAX_ROUTING_LAYER = M7
