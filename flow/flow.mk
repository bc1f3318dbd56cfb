# LAYOUT FLOW
# SYNTH_NETLIST, FLOW_SDC and FLOW_ENV come from the including Makefile.

FLOW_WORK ?= $(abspath $(GRADE_BUILD)/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/ivtc/base
# The layout that a revision signs off and its checks read: the wire stage on the flow's finish
# (SLOW NETS ON THE ROUTED LAYOUT, below)
FINAL_STAGE = wire-eco
FINAL_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/wires
FINAL_REPORTS = $(FLOW_WORK)/reports/sky130hd/ivtc/wires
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
CTS_SCRIPTS = flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/clock_top.tcl flow/test_nets.tcl
ROUTE_SCRIPTS = flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl flow/hooks/post_detail_route.tcl
# Scripts that read a finished layout and change none
REPORT_SCRIPTS = flow/picture.tcl flow/channels.tcl flow/write_netlist.tcl flow/clock_structure.tcl flow/timing_ends.tcl \
	$(wildcard flow/views*)
# Stages after the flow's finish, stamped by their own rules. The slew stage of release 1.7's
# 100 MHz grade is kept out of the build (see the README).
AFTER_SCRIPTS = flow/wire_eco.tcl flow/slew_eco.tcl
FLOW_SCRIPTS = $(filter-out $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(REPORT_SCRIPTS) $(AFTER_SCRIPTS),$(wildcard flow/*.tcl flow/hooks/*.tcl flow/*.py)) \
	flow/config.mk

.PHONY: floorplan place place-gp layout-picture place-congestion check-floorplan check-floorplan-case
.PHONY: cts grt route final clock-report clock-report-case

# Memory views
# Inputs get an antenna gate area, or nets into the memories escape the antenna rule. The met3
# obstruction gives way to the supply stubs where the memory's layout has no met3.
$(FLOW_WORK)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef flow/memory_view.py
	mkdir -p $(dir $@)
	awk '{ print } /DIRECTION +INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.antenna
	python3 flow/memory_view.py $@.antenna $(SRAM_VIEWS)/gds/$*.gds $@
	rm $@.antenna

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

# Content stamps of the scripts and constraints, so that a new date alone redoes nothing
$(FLOW_RESULTS)/sdc.sha256: FORCE
	$(call stamp,$(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc),)

$(FLOW_RESULTS)/flow.sha256: FORCE
	$(call stamp,$(FLOW_SCRIPTS),$(FLOW_SETTINGS))

$(FLOW_RESULTS)/cts.sha256: FORCE
	$(call stamp,$(CTS_SCRIPTS),)

$(FLOW_RESULTS)/route.sha256: FORCE
	$(call stamp,$(ROUTE_SCRIPTS),)

# The constraints source their neighbours, so the flow reads them where they are.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/sdc.sha256
	mkdir -p $(dir $@)
	echo "source $(abspath $(FLOW_SDC))" > $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The flow does not track its hooks, so a changed script redoes every stage.
$(FLOW_RESULTS)/flow.stamp: $(FLOW_RESULTS)/flow.sha256
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	touch $@

# A changed hook of a later stage removes only that stage's database.
$(FLOW_RESULTS)/cts.stamp: $(FLOW_RESULTS)/cts.sha256
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_RESULTS)/route.stamp: $(FLOW_RESULTS)/route.sha256
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

# Stages
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

place-gp: $(FLOW_INPUTS)
	$(FLOW_MAKE) 3_3_place_gp

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place

cts: $(FLOW_INPUTS) $(FLOW_RESULTS)/cts.stamp
	$(FLOW_MAKE) cts

grt: $(FLOW_INPUTS) $(FLOW_RESULTS)/cts.stamp $(FLOW_RESULTS)/route.stamp
	$(FLOW_MAKE) grt

route: $(FLOW_INPUTS) $(FLOW_RESULTS)/cts.stamp $(FLOW_RESULTS)/route.stamp
	$(FLOW_MAKE) route

# Through filler, final reports, DEF, netlist and the merged GDS
final: $(FLOW_INPUTS) $(FLOW_RESULTS)/cts.stamp $(FLOW_RESULTS)/route.stamp
	$(FLOW_MAKE) finish

place-congestion: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/channels.tcl)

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

# The README's picture of the final layout, at 3 um a pixel (doc/layout_100.png for the grade)
.PHONY: readme-picture
readme-picture: $(FINAL_STAGE)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def LAYOUT_PNG=$(abspath doc/layout$(if $(GRADE),_$(GRADE)).png) \
	  LAYOUT_RESOLUTION=3.0 LAYOUT_CLOCK=1 MACRO_VIEWS=$(FLOW_WORK)/macros FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl

# CLOCK TREE CHECK
# Insertion delay at the slow corner and skew at both, over register and memory clock pins, and
# the core clock's stages against their budgets at the slow corner (specification, section Clock
# tree). The check holds insertion to 3.2 ns, 0.3 ns inside the specification's cap of 3.5 ns.
CLOCK_MAX_INSERTION = 3.2
CLOCK_MAX_SKEW = 0.7
CLOCK_BUDGET = pin=0.25,root=0.65,spine=0.65,column=0.75,tap=0.70,leaf=0.70,pad=0.85,wire=0.05
CLOCK_CASE_BUDGET = pin=0.25,root=0.65,spine=0.65,column=0.75,tap=0.70,leaf=0.01,pad=0.85,wire=0.05
CLOCK_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CLOCK_MACRO_LIBS = $(subst $(space),$(comma),$(filter %.lib,$(FLOW_VIEWS)))
CLOCK_CORNERS = \
	--corner ss_100C_1v60:slow:$(CLOCK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(CLOCK_MACRO_LIBS) \
	--corner ff_n40C_1v95:fast:$(CLOCK_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib,$(CLOCK_MACRO_LIBS)
CLOCK_LIMITS = --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW) --budget $(CLOCK_BUDGET)

clock-report: $(FINAL_STAGE)
	python3 scripts/clock_report.py --netlist $(FINAL_RESULTS)/6_final.v --spef $(FINAL_RESULTS)/6_final.spef \
	  --sdc constraints/$(GRADE_NAME)_func.sdc $(CLOCK_CORNERS) --threads $(FLOW_THREADS) $(CLOCK_LIMITS) \
	  --report $(FINAL_REPORTS)/clock_sinks.tsv --levels $(FINAL_REPORTS)/clock_stages.tsv --enables $(FINAL_REPORTS)/clock_enables.tsv \
	  | tee $(FINAL_REPORTS)/clock_report.txt

# The check must fail on the same tables under a skew limit and a leaf budget that no tree meets
clock-report-case: clock-report
	! python3 scripts/clock_report.py --from-report $(FINAL_REPORTS)/clock_sinks.tsv \
	  --from-levels $(FINAL_REPORTS)/clock_stages.tsv --max-insertion $(CLOCK_MAX_INSERTION) --max-skew 0.01 \
	  --budget $(CLOCK_CASE_BUDGET) > $(FLOW_WORK)/clock_case.log 2>&1
	grep "^FAIL .* skew" $(FLOW_WORK)/clock_case.log
	grep "^FAIL .* leaf: .* over its budget" $(FLOW_WORK)/clock_case.log

# The clock networks' cells, levels and routed wire
clock-structure: $(FINAL_STAGE)
	CLOCK_DB=$(FINAL_RESULTS)/6_final.odb $(LAYOUT) -exit flow/clock_structure.tcl | grep "^CLOCK\|^CELLS\|^LEVELS" \
	  | tee $(FINAL_REPORTS)/clock_structure.txt

# SLOW NETS ON THE ROUTED LAYOUT
# A stage after the flow's finish in every revision (flow/wire_eco.tcl): nets whose slew at a load
# reads over WIRE_ECO_SLEW with the kit's worst-case extraction are routed again alone, then the
# final report and the GDS merge run on the result as the flow variant 'wires'. That extraction read 0.945 ns where sign-off read 1.109 ns on the base's first route,
# so the threshold stands 30 % under the SDC's 1.0 ns limit.
WIRE_ECO_SLEW = 0.7
WIRE_ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

.PHONY: wire-eco

$(FINAL_RESULTS)/eco.sha256: final FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc flow/wire_eco.tcl flow/respin/eco_steps.tcl,$(WIRE_ECO_SLEW) $(WIRE_ECO_RULES))

$(FINAL_RESULTS)/6_1_fill.odb: $(FINAL_RESULTS)/eco.sha256
	rm -f $(@D)/6_final.*
	mkdir -p $(@D) $(FINAL_REPORTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=wires run RUN_SCRIPT=$(abspath flow/wire_eco.tcl) RUN_LOG_NAME_STEM=6_0_wire_eco \
	    ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$@.part ECO_REPORT=$(FINAL_REPORTS)/wire_eco.txt \
	    WIRE_ECO_SLEW=$(WIRE_ECO_SLEW) WIRE_ECO_RULES=$(WIRE_ECO_RULES)
	mv $@.part $@

$(FINAL_RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=wires do-6_report do-gds
	cp $(FLOW_RESULTS)/spare_cells.csv $(FINAL_RESULTS)/spare_cells.csv

wire-eco: $(FINAL_RESULTS)/6_final.odb

# TIMING BY CLASS
# Every endpoint of the revision's final layout within TIMING_MARGIN ns of failing, setup at ss
# and hold at ff with the flow's extracted wires, against TIMING_SDC, sorted into the classes of
# the specification's timing plan. TIMING_SDC=constraints/ivtc_100_func.sdc on the base times
# release 1.6's layout at the 100 MHz grade's period and port shares.
TIMING_SDC ?= constraints/$(GRADE_NAME)_func.sdc
TIMING_MARGIN ?= 0.5
TIMING_WORK = $(FINAL_REPORTS)/timing_$(basename $(notdir $(TIMING_SDC)))
TIMING_CHECKS = max:ss_100C_1v60 min:ff_n40C_1v95

.PHONY: timing-classes

timing-classes: $(FINAL_STAGE)
	mkdir -p $(TIMING_WORK)
	for pair in $(TIMING_CHECKS); do \
	    check=$${pair%%:*}; corner=$${pair#*:}; \
	    TIMING_LIBS="$(CLOCK_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(FLOW_VIEWS))" \
	    TIMING_DB=$(FINAL_RESULTS)/6_final.odb TIMING_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    TIMING_SDC=$(abspath $(TIMING_SDC)) TIMING_CHECK=$$check TIMING_MARGIN=$(TIMING_MARGIN) \
	    TIMING_OUT=$(TIMING_WORK)/$$check.tsv TIMING_PATHS=$(TIMING_WORK)/$${check}_paths.txt TIMING_FULL=10 \
	      $(LAYOUT) -exit flow/timing_ends.tcl > $(TIMING_WORK)/$$check.log 2>&1 || { tail -20 $(TIMING_WORK)/$$check.log; exit 1; }; \
	    grep "^TIMING\|^worst slack" $(TIMING_WORK)/$$check.log; \
	    python3 scripts/timing_classes.py $(TIMING_WORK)/$$check.tsv --title "$$check at $$corner, $(TIMING_SDC)" \
	      | tee $(TIMING_WORK)/$${check}_classes.txt || exit 1; \
	done
