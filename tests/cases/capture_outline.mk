# Bad flow settings: the capture configuration with the die sized by utilization again, which
# scripts/check_floorplan.tcl must refuse
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/dmc_capture/config.mk
export DIE_AREA = 0 0 101.041 130.153
export CORE_AREA = 2 2 99.041 128.153
