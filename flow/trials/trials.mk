# OUTLINE TRIALS
# A trial runs the layout flow through placement in a build folder of its own, with another
# outline and macro script, then a global route of the placement with its channel mouths and a
# picture. It never touches build/flow.
#   make outline-trial TRIAL=store_band TRIAL_CHANNEL_MIN=35

TRIAL ?= store_band
TRIAL_WORK ?= $(abspath build/flow-trial-$(TRIAL))
TRIAL_MACRO_SCRIPT ?= flow/trials/macro_place_$(TRIAL).tcl
TRIAL_RESULTS = $(TRIAL_WORK)/results/sky130hd/ivtc/base
TRIAL_REPORTS = $(TRIAL_WORK)/reports/sky130hd/ivtc/base

# 1,355 um gives 498 rows (1,354.56 um); 1,356 rounds up to 499 rows, whose die is 508 um2
# over the goal.
TRIAL_CORE_WIDTH ?= 2034
TRIAL_CORE_HEIGHT ?= 1355
TRIAL_CORE_MARGIN ?= 9

# Channel and gap bounds in um
TRIAL_CHANNEL_MIN ?= 40
TRIAL_BACK_CHANNEL_MIN ?= 15
TRIAL_ROW_GAP_MIN ?= 60
TRIAL_STORE_EAST_CLEARANCE ?= 30
TRIAL_SIDE_CLEARANCE ?= 14
TRIAL_WEST_CHANNEL ?= 40
TRIAL_CHANNEL_BLOCKAGE ?= soft
TRIAL_RING_GAP ?= 0
TRIAL_GAP_BLOCKAGE ?= 0
TRIAL_POST_PDN ?= flow/trials/post_pdn.tcl
TRIAL_PLACE_DENSITY ?= 0.58
TRIAL_LOGIC_BAND_MIN ?= 465

TRIAL_SETTINGS = FLOW_WORK=$(TRIAL_WORK) FLOW_THREADS=4 \
	CORE_WIDTH=$(TRIAL_CORE_WIDTH) CORE_HEIGHT=$(TRIAL_CORE_HEIGHT) CORE_MARGIN=$(TRIAL_CORE_MARGIN) \
	MACRO_PLACEMENT_TCL=$(abspath $(TRIAL_MACRO_SCRIPT)) \
	POST_PDN_TCL=$(abspath $(TRIAL_POST_PDN)) PLACE_DENSITY=$(TRIAL_PLACE_DENSITY) \
	CHANNEL_MIN=$(TRIAL_CHANNEL_MIN) BACK_CHANNEL_MIN=$(TRIAL_BACK_CHANNEL_MIN) \
	ROW_GAP_MIN=$(TRIAL_ROW_GAP_MIN) STORE_EAST_CLEARANCE=$(TRIAL_STORE_EAST_CLEARANCE) \
	SIDE_CLEARANCE=$(TRIAL_SIDE_CLEARANCE) LOGIC_BAND_MIN=$(TRIAL_LOGIC_BAND_MIN) \
	WEST_CHANNEL=$(TRIAL_WEST_CHANNEL) CHANNEL_BLOCKAGE=$(TRIAL_CHANNEL_BLOCKAGE) RING_GAP=$(TRIAL_RING_GAP) GAP_BLOCKAGE=$(TRIAL_GAP_BLOCKAGE)

# The trial keeps the synthesized netlist as it is, whatever its stamp says.
TRIAL_MAKE = $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) $(TRIAL_SETTINGS)

.PHONY: outline-trial outline-trial-place outline-trial-channels outline-trial-traffic outline-trial-picture

outline-trial: outline-trial-place outline-trial-channels outline-trial-traffic outline-trial-picture

# A changed layout script or setting of the trial redoes every stage of that trial.
TRIAL_SCRIPTS = flow/memories.tcl $(TRIAL_MACRO_SCRIPT) $(TRIAL_POST_PDN)

$(TRIAL_RESULTS)/trial.sha256: FORCE
	$(call stamp,$(TRIAL_SCRIPTS),$(TRIAL_SETTINGS))

$(TRIAL_RESULTS)/trial.stamp: $(TRIAL_RESULTS)/trial.sha256
	rm -f $(TRIAL_RESULTS)/1_synth.odb
	touch $@

outline-trial-place: $(TRIAL_RESULTS)/trial.stamp
	$(TRIAL_MAKE) place

outline-trial-channels: outline-trial-place
	$(TRIAL_MAKE) FLOW_RUN_SCRIPT=$(abspath flow/channels.tcl) outline-trial-run

# Runs one script on the trial's layout, with the trial's settings
.PHONY: outline-trial-run
outline-trial-run:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_RUN_SCRIPT)

# Picture of the placement at 2 um a pixel, and a copy in 32 colours small enough for a run record
outline-trial-picture: outline-trial-place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TRIAL_RESULTS)/3_place.def LAYOUT_PNG=$(TRIAL_REPORTS)/3_place.png \
	  LAYOUT_RESOLUTION=2.0 MACRO_VIEWS=$(TRIAL_WORK)/macros FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads 4 -exit flow/picture.tcl
	convert $(TRIAL_REPORTS)/3_place.png -colors 32 $(TRIAL_REPORTS)/3_place_small.png

# Traffic at the shelf and the channel mouths, by unit and class, from the channel run's guides
TRIAL_LEFS = $(foreach memory,$(FLOW_MEMORIES),$(SRAM_VIEWS)/lef/$(memory).lef)
outline-trial-traffic: outline-trial-channels
	python3 flow/trials/traffic.py $(TRIAL_RESULTS)/3_place.def $(TRIAL_REPORTS)/3_place.guide \
	  $(TRIAL_REPORTS)/3_place_traffic.txt $(TRIAL_LEFS) --profile

# Traffic at the shelf, S's channel mouths and the row gaps' mouths of the base's placement,
# from the guides of make place-congestion, with the cells within 60 um of each gap mouth
.PHONY: place-traffic
place-traffic: place-congestion
	python3 flow/trials/traffic.py $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place.guide \
	  $(FLOW_REPORTS)/3_place_traffic.txt $(TRIAL_LEFS) --profile --near=60 --ends

# CLOCK TREE AGAINST PLACEMENT
# The base rebuilt with a placement density 0.02 over the 0.62 that the placer takes for the base,
# as a late netlist change would move its cells, to the clock report; the insertion and skew of
# the tree should move by at most 0.1 ns. The stages' stamps do not see the density, so the trial
# starts from an empty folder.
DENSE_WORK ?= $(abspath build/flow-dense)
DENSE_PLACE_DENSITY ?= 0.64

.PHONY: clock-dense
clock-dense:
	rm -rf $(DENSE_WORK)
	$(MAKE) --no-print-directory clock-report FLOW_WORK=$(DENSE_WORK) PLACE_DENSITY=$(DENSE_PLACE_DENSITY)

# The trial of the tree with the wide clock gates on a trunk of their own, to the clock report
GATED_WORK ?= $(abspath build/flow-gated)

.PHONY: clock-gated-trunk
clock-gated-trunk:
	$(MAKE) --no-print-directory clock-report FLOW_WORK=$(GATED_WORK) \
	  CLOCK_TOP_SCRIPT=$(abspath flow/trials/clock_gated_trunk.tcl)

# COMPACT METRIC BANKS
# With BANK_FORM set, global placement keeps the registers of each metric bank together
# (flow/trials/bank_compact.tcl). In strips, each bank has a region of BANK_ROWS cell rows, and
# the regions tile BANK_AREA (x0 y0 x1 y1 in um) in BANK_COLUMNS columns; in cluster, each bank is
# one of the placer's clusters. Give the trial a build folder of its own, so that the base's stays:
#   make final clock-report BANK_FORM=strips FLOW_WORK=$PWD/build/flow-banks
BANK_FORM ?=
BANK_AREA ?= 470 548 1030 828
BANK_COLUMNS ?= 1
BANK_ROWS ?= 6
# A compact bank's leaves fit fewer copies of its gate, each over up to 12 leaves within 300 um,
# and so does every other wide gate. The copies stay on the column drivers. Hung on the spine
# drivers, they split two of those, and the twins loaded the root over its stage budget.
BANK_GATE_TAP_LEAVES ?= 12
BANK_GATE_TAP_SPAN ?= 300

ifneq ($(BANK_FORM),)
BANK_SETTINGS = PRE_GLOBAL_PLACE_TCL=$(abspath flow/trials/bank_compact.tcl) \
	POST_GLOBAL_PLACE_TCL=$(abspath flow/trials/bank_compact_post.tcl) \
	BANK_FORM=$(BANK_FORM) BANK_AREA="$(BANK_AREA)" BANK_COLUMNS=$(BANK_COLUMNS) BANK_ROWS=$(BANK_ROWS) \
	CLOCK_GATE_TAP_LEAVES=$(BANK_GATE_TAP_LEAVES) CLOCK_GATE_TAP_SPAN=$(BANK_GATE_TAP_SPAN)
FLOW_MAKE += $(BANK_SETTINGS)
FLOW_SCRIPTS += flow/trials/bank_compact.tcl flow/trials/bank_compact_post.tcl
FLOW_SETTINGS += $(BANK_SETTINGS)
endif
