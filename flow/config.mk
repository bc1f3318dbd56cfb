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
# A die of 2,002.84 x 1,349.12 um (2,702,072 um2) under the goal of 2,723,000 um2. The core height
# puts both rows' top edges on the global-route grid with a band of 450.54 um, which leaves S
# 53.04 um for its two channels; a band one grid step lower left S's back channel at 80 to 91 %
# of its tracks (run p5). The width keeps the ring pins in one gap and brings utilization to
# about 44.4 %, at 1.48:1. The core margin of 2.72 um at the south and north edges gains a grid
# step over 5.44 um. At the west and east edges it stays 4.14 um: the tie wires of the port-1
# pins that face those edges (R0's, R3's, R4's and S's) run along the margin to a row, and at
# 2.3 um one of R0's reached a slew of 1.1 ns.
export CORE_WIDTH ?= 1994.52
export CORE_HEIGHT ?= 1343.68
export CORE_MARGIN ?= 2
export CORE_MARGIN_X ?= 4
export TARGET_UTILIZATION = 46
export DIE_AREA := $(shell $(PYTHON_EXE) $(PROJECT_FLOW)/outline.py die $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(CORE_MARGIN_X))
export CORE_AREA := $(shell $(PYTHON_EXE) $(PROJECT_FLOW)/outline.py core $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(CORE_MARGIN_X))

export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macro_place.tcl
# Keep-out, channels and clearances in um
export MACRO_KEEPOUT = 5
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
# Rows stop this far above and below a memory. At the full keep-out the tap step left no row in
# S's channels, and the grid in the row gaps over S lost its only join to the rest (run p5a).
export ROW_KEEPOUT ?= 2
# S's two channels share 53.04 um. The pin channel carries S's 66 port-0 signals, R4's 19 and the
# encoder outputs, the back channel R3's 19, and the back channel must stay under 85 % of its
# tracks at the placement's global route, which at 15.84 um it did not (run p5).
export CHANNEL_MIN = 25
export BACK_CHANNEL_MIN = 20
export PIN_CHANNEL_ROWS ?= 3
export ROW_GAP_MIN = 55
export WEST_CHANNEL = 40
# V's write port control faces the south core edge; 11.85 um puts V's top edge a grid step
# lower than 14 um did, which gives the shelf 6.9 um more
export SIDE_CLEARANCE = 11.85
# The read port's control (csb1, clk1 and most of addr1) faces the shelf, so that the read clock
# gate sits beside its pin; with the write port's control there the slow insertion delay read 3.561 ns
export V_NORTH_PIN ?= csb1
# S stands against the east core edge: a strip east of it drew cells whose wires crossed both
# channels twice, and the row gaps over S's west end open onto the band by the 30 um gained
export STORE_EAST_CLEARANCE = 0
# S's channels and V's west channel are soft-blocked, so that only the buffers of the pins and
# ports stand there, and the row gaps that open onto S's channels as well. Hard blockages cut
# the rows, which left the memories' outputs no place for a buffer near the pin.
export CHANNEL_BLOCKAGE = soft
export GAP_BLOCKAGE = 1
export RING_GAP_BLOCKAGE ?= 1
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
# The least density that the placer meets in this outline with the shelf's caps
export PLACE_DENSITY = 0.62
# The placer makes room for wires where its global route passes 85 % of the tracks rather than
# all of them. Over three seeds the global route of the placement then left 13 to 15 gcell edges
# over instead of 42 to 97 (run n1).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
# Density caps in percent on the shelf above V and on the strip under the DMA pins west of it,
# for global placement only. Nearly all the shelf's wires join its own cells, which filled its
# tracks at the block's density (runs n2 and n3).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/hooks/pre_global_place.tcl
export SHELF_DENSITY_CAP = 70
export DMA_STRIP_DENSITY_CAP = 30
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/hooks/pre_resize.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW)/hooks/post_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/hooks/post_detail_place.tcl

# SCAN AND SPARES
export SCAN_CHAINS_CORE = 8
export SCAN_CHAINS_RING = 1
# Spare groups: share of the logic area, reach in um, and the unit that gets a finer grid. The
# late changes land in the decoder, whose add-compare-select and search stages took some forty
# spare cells in a trial of the respin. In this floorplan the decoder spreads over the band and
# the row gaps, and 93 groups go to the reach alone; at 3 % and 3.3 % the respin's spares stood
# so far apart that 1x cells drove its wires with edges over 1 ns. The ring node takes the
# lockout's registers and read back, and at 3.6 % with the decoder alone on the finer grid its
# nearest groups stood 150 and 175 um off, where a 1x NOR2 and a MUX2 buffer drove the read
# back's select with edges of 1.3 to 1.5 ns at ss (run record e12). The share is 4.0 %, and the
# ring node shares the finer grid.
export SPARE_AREA_SHARE = 0.040
export SPARE_REACH = 150
export SPARE_DENSE_UNITS = u_dec u_ring

# CLOCK TREE
# The core clock's tree is built by flow/clock_top.tcl before the tree builder, which builds the
# ring clock. Timing repair waits for the post-tree hook, which reads the constraints again so
# that the port budgets follow the built tree.
export PRE_CTS_TCL = $(PROJECT_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CONSTRAINTS = $(FLOW_SDC)
# Shift mode is checked at its own period after the tree and in the final report
export SHIFT_CONSTRAINTS = $(subst _flow.sdc,_shift.sdc,$(FLOW_SDC))
export CLOCK_TRUNK_LAYERS = met3:met4
# Nets from cells whose names or masters match this keep the default rule
export CLOCK_TRUNK_END ?= ^clock_(column|tap|pad|leaf)_|dlclkp
export CLOCK_TOP_SCRIPT ?= $(PROJECT_FLOW)/clock_top.tcl
# Roots beside the pin, west to east, each with its own trunk to its share of the spine drivers.
# The pin drives every root, so they are clock buffers, whose input is about half a buf_16's. A
# clkbuf_8 root on either half took its stage to 0.73 to 0.85 ns.
export CLOCK_ROOT_CELLS ?= clkbuf_16 clkbuf_16
export CTS_BUF_LIST = sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
# Leaf clusters: 30 registers within 80 um under a buffer, 8 within 60 um under a gate's copy,
# whose drive is the weakest of the tree
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 80
export CLOCK_GATE_SIZE = 8
export CLOCK_GATE_SPAN = 60
# A gate whose registers spread wider heads leaves of its own (16 registers within 100 um), under a
# copy of the gate for each 4 leaves within 200 um on a column driver. With column taps above 0,
# the copies stand on the spine instead, over gated taps of that many leaves within that span.
export CLOCK_GATE_LEAF_SIZE ?= 16
export CLOCK_GATE_LEAF_SPAN ?= 100
export CLOCK_GATE_TAP_LEAVES ?= 4
export CLOCK_GATE_TAP_SPAN ?= 200
export CLOCK_GATE_COLUMN_TAPS ?= 0
export CLOCK_GATE_COLUMN_SPAN ?= 300
# Cell kinds: buf or clkbuf, for the root, spine and column drivers, for the leaves and for the taps
export CLOCK_BUFFER_KIND ?= buf
export CLOCK_LEAF_KIND ?= clkbuf
export CLOCK_TAP_KIND ?= buf
# Leaves under a tap (within its span in um), a column driver and a spine driver, at most
export CLOCK_TAP_LEAVES ?= 16
export CLOCK_TAP_SPAN ?= 200
export CLOCK_COLUMN_LEAVES = 80
export CLOCK_SPINE_LEAVES = 400
# Stage budgets in ns at the slow corner with the placement's wires; a driver over its budget is
# split. A gate's copy is the weaker driver and has a budget of its own. Its routed stage runs up
# to 0.25 ns over the estimate, mostly from the edge of the column net that feeds it, so column
# drivers split early: at 0.55 and 0.6 ns the copies' routed stage reached 0.69 to 0.71 ns
# against the clock check's 0.70 ns (run record k3), and in the outline of release 1.6 it read
# 0.709 ns at 0.5 ns, under column nets of up to 49 loads, and 0.633 ns at 0.4 ns (run record k5).
export CLOCK_SPINE_BUDGET ?= 0.55
export CLOCK_COLUMN_BUDGET ?= 0.40
export CLOCK_TAP_BUDGET ?= 0.5
export CLOCK_GATE_BUDGET ?= 0.5
export CLOCK_LEAF_BUDGET ?= 0.55
# Balance: cells whose registers all come earlier than the window below the latest, or below the
# target if the latest is earlier, are made smaller, round by round. A smaller cell that brings
# its registers within the guard of that mark, or its stage over budget, takes its size back.
# The target leaves about 0.14 ns for the routed wires under the 3.2 ns limit.
export CLOCK_BALANCE_ROUNDS ?= 4
export CLOCK_BALANCE_WINDOW = 0.25
export CLOCK_BALANCE_GUARD ?= 0.05
export CLOCK_BALANCE_TARGET ?= 3.06
# Worst slew at a leaf's registers, at ss with the placement's wires; a leaf over it is made
# larger, and the balance does not make it smaller. Sign-off's 150 ps at typical corresponds to
# about 0.22 ns here.
export CLOCK_LEAF_SLEW ?= 0.21
# Pads go in front of taps and leaves that come earlier than a pad's delay and this guard below the latest
export CLOCK_PAD_GUARD ?= 0.15

# TEST PINS
# scan_en and test_mode are built after the clock tree by flow/test_nets.tcl: a leaf driver for
# each cluster of at most 40 loads within 100 um, drivers of at most 6 drivers above them, and a
# buffer beside the pin. Each driver is sized until the slew at its loads is at most 0.30 ns at ss
# with the placement's wires. At 0.45 ns, branch nets that the router took round congestion at
# three times their length reached 1.13 ns, over sign-off's 1.0 ns (run record t6), and at 0.35 ns
# a branch along S's pin channel reached 1.04 ns in the outline of release 1.6 (run record p5).
export TEST_NET_LEAF_LOADS = 40
export TEST_NET_LEAF_SPAN = 100
export TEST_NET_BRANCH = 6
export TEST_NET_SLEW = 0.30

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0.05
# Repair at the placement's estimate with 0.13 ns left +0.098 ns at sign-off's ff corner. In the
# outline of release 1.6 0.15 ns left +0.039 ns on scan paths under a heavy column net, and 0.22 ns
# left +0.190 ns (run record p5).
export HOLD_SLACK_MARGIN = 0.22
# The flow's wire estimates and the late antenna diodes read slews up to 0.4 ns under sign-off's
export SLEW_MARGIN = 40

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/hooks/post_global_route.tcl
# How far met4 straps stop short of a memory's pin edge, in um
export STRAP_CUTBACK = 8
# Antennas are repaired with diodes and a margin on the ratios in the hook after global routing,
# and again after detailed routing where nets are left over
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30

# DETAILED ROUTE AND FINISH
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/hooks/post_detail_route.tcl
# Vias into the memories' met4 pins may stand outside the pins, clear of the memories' met3
export VIA_IN_PIN_MIN_LAYER = li1
export VIA_IN_PIN_MAX_LAYER = met2
# Filler cells only; the kit's metal fill would reach met5, which is the chip grid's
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW)/hooks/post_final_report.tcl
