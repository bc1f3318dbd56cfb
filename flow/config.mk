export DESIGN_NAME = ivtc
export DESIGN_NICKNAME = ivtc
export PLATFORM = sky130hd

PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_FLOW

export NUM_CORES = 8

# INPUTS
export SDC_FILE = $(FLOW_SDC)

# Run-time copies of the memory views, made by flow.mk
export MACRO_VIEWS = $(WORK_HOME)/macros
MEMORIES = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(memory).gds)

# CORNERS
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core size before snapping to rows and sites; reset both from the measured cell area at 46 %
export CORE_WIDTH ?= 2115
export CORE_HEIGHT ?= 1410
export TARGET_UTILIZATION = 46
export DIE_AREA := $(shell $(PYTHON_EXE) $(PROJECT_FLOW)/outline.py die $(CORE_WIDTH) $(CORE_HEIGHT))
export CORE_AREA := $(shell $(PYTHON_EXE) $(PROJECT_FLOW)/outline.py core $(CORE_WIDTH) $(CORE_HEIGHT))

export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macro_place.tcl
# Keep-out, channels and clearances in um
export MACRO_KEEPOUT = 5
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export CHANNEL_MIN = 40
export CHANNEL_MAX = 60
export V_EAST_CLEARANCE = 30
export PIN_LAYER_NS = met2
export PIN_LAYER_EW = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

export TAPCELL_TCL = $(PROJECT_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export PDN_TCL = $(PROJECT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/hooks/post_pdn.tcl

export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/hooks/post_detail_place.tcl

# SCAN AND SPARES
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_RING = 1
# Spare groups: share of the logic area, reach in um, and units that get a finer grid
export SPARE_AREA_SHARE = 0.03
export SPARE_REACH = 150
export SPARE_DENSE_UNITS = u_dec u_rpath
