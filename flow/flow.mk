# LAYOUT FLOW
# SYNTH_NETLIST, FLOW_SDC and FLOW_ENV come from the including Makefile.

FLOW_WORK ?= $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/ivtc/base
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_THREADS = 8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_MEMORIES = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

FLOW_MAKE = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_VIEWS = $(foreach memory,$(FLOW_MEMORIES),$(FLOW_WORK)/macros/$(memory).lef $(FLOW_WORK)/macros/$(memory)_TT_1p8V_25C.lib)
FLOW_INPUTS = $(FLOW_VIEWS) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow.stamp
FLOW_SCRIPTS = $(wildcard flow/*.tcl flow/hooks/*.tcl flow/*.py) flow/config.mk

.PHONY: floorplan place place-gp layout-picture place-congestion check-floorplan check-floorplan-case

# Memory views
# Inputs get an antenna gate area, or nets into the memories escape the antenna rule.
$(FLOW_WORK)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(dir $@)
	awk '{ print } /DIRECTION +INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The 0.04 ns limit on address and mask pins is met by no cell; the SDC sets its own.
$(FLOW_WORK)/macros/%.lib: $(SRAM_VIEWS)/lib/%.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Netlist and constraints
# A new netlist removes the synthesis database, so that every later stage is redone.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The constraints source their neighbours, so the flow reads them where they are.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
	mkdir -p $(dir $@)
	echo "source $(abspath $(FLOW_SDC))" > $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The flow does not track its hooks, so a changed script redoes every stage.
$(FLOW_RESULTS)/flow.stamp: $(FLOW_SCRIPTS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	touch $@

# Stages
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

place-gp: $(FLOW_INPUTS)
	$(FLOW_MAKE) 3_3_place_gp

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place

place-congestion: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/congestion.tcl)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --lef-dir $(FLOW_WORK)/macros --spares $(FLOW_RESULTS)/spare_cells.csv --pending signoff/pending

# The check must fail on its bad case with exactly the planted faults
FLOORPLAN_CASE = tests/cases/floorplan_bad
check-floorplan-case:
	mkdir -p $(FLOW_WORK)
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/placed.def --config $(FLOW_CONFIG) \
	  > $(FLOW_WORK)/floorplan_case.log
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(FLOW_WORK)/floorplan_case.log | diff - $(FLOORPLAN_CASE)/expected.txt

# Picture of the placed layout, drawn by OpenROAD from the DEF
layout-picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_PNG=$(FLOW_REPORTS)/3_place.png \
	  MACRO_VIEWS=$(FLOW_WORK)/macros FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl
