# Bad flow settings for check_floorplan.py: signals allowed up to M9, and a wider SRAM halo than the database was built with
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 4.32
