# HAND-OFF VIEWS
# Views of the routed layout as it stands in the flow's results. Nothing here runs a flow stage.

FLOW_WORK ?= $(abspath build/flow)
VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_FINAL = $(FLOW_WORK)/results/sky130hd/ivtc/base/6_final
VIEWS_THREADS = 4
VIEWS_KIT = $(PDK_ROOT)/sky130A
VIEWS_CELL_LIBS = $(VIEWS_KIT)/libs.ref/sky130_fd_sc_hd/lib
VIEWS_MEMORIES = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_MEMORY_LIBS = $(VIEWS_MEMORIES:%=$(VIEWS_WORK)/lib/%_TT_1p8V_25C.lib)
VIEWS_TECH_LEF = $(VIEWS_KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# The views are written by the tool that wrote the flow's database
VIEWS_OPENROAD = $(or $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(FLOW_ENV))),openroad)

# Corners and their extraction rules
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min
VIEWS_RC_RULES = $(VIEWS_KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre

VIEWS_CONSTRAINTS = $(filter-out constraints/ivtc_flow.sdc,$(wildcard constraints/*.sdc))

VIEWS = $(VIEWS_DIR)/ivtc.gds $(VIEWS_DIR)/ivtc.lef $(VIEWS_DIR)/ivtc.v \
	$(VIEWS_CORNERS:%=$(VIEWS_DIR)/ivtc_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/ivtc_%.spef) \
	$(VIEWS_CONSTRAINTS:constraints/%=$(VIEWS_DIR)/sdc/%)

.PHONY: views views-check views-check-case

views: $(VIEWS)

# One session at a time, each with its own thread count
$(VIEWS_DIR)/ivtc.lef: | $(VIEWS_DIR)/ivtc.gds
$(VIEWS_DIR)/ivtc_ss_100C_1v60.lib: | $(VIEWS_DIR)/ivtc.lef
$(VIEWS_DIR)/ivtc_tt_025C_1v80.lib: | $(VIEWS_DIR)/ivtc_ss_100C_1v60.lib
$(VIEWS_DIR)/ivtc_ff_n40C_1v95.lib: | $(VIEWS_DIR)/ivtc_tt_025C_1v80.lib

# LAYOUT AND NETLIST
$(VIEWS_DIR)/ivtc.gds: $(VIEWS_FINAL).gds flow/views_pins.py
	@mkdir -p $(@D)
	klayout -zz -rd source=$< -rd target=$@ -r flow/views_pins.py

$(VIEWS_DIR)/ivtc.lef: $(VIEWS_FINAL).odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LAYOUT=$< VIEWS_ABSTRACT=$@ \
	  $(VIEWS_OPENROAD) -no_init -exit flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

$(VIEWS_DIR)/ivtc.v: $(VIEWS_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Both modes with the files they source. ports.sdc also sources /opt/signoff/sdc.tcl, whose
# at_mean_arrival places the port budgets against the mean clock arrival of the loaded layout.
$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing views are written without the driving cell on the inputs, which the model
# would count into every arc from the clock ports.
$(VIEWS_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

# The memories' 0.04 ns limit on address and mask pins is met by no cell; the SDC sets its own
$(VIEWS_WORK)/lib/%.lib: $(VIEWS_KIT)/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# TIMING VIEWS AND PARASITICS
# One session for each corner: with several corners loaded, the fast view would get the slow
# clock-to-output. The memories have a typical view only, which every corner reads.
$(VIEWS_DIR)/ivtc_%.lib $(VIEWS_DIR)/ivtc_%.spef: $(VIEWS_FINAL).odb flow/views_corner.tcl \
		$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__%.lib $(VIEWS_MEMORY_LIBS) \
		$(VIEWS_CONSTRAINTS:constraints/%=$(VIEWS_WORK)/sdc/%)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LAYOUT=$< VIEWS_RULES=$(call VIEWS_RC_RULES,$*) \
	  VIEWS_LIBERTY="$(filter %.lib,$^)" \
	  VIEWS_SDC=$(VIEWS_WORK)/sdc/ivtc_func.sdc VIEWS_LIBRARY=ivtc_$* \
	  VIEWS_SPEF=$(VIEWS_DIR)/ivtc_$*.spef VIEWS_TIMING=$(VIEWS_DIR)/ivtc_$*.lib \
	  $(VIEWS_OPENROAD) -no_init -exit flow/views_corner.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# CHECKS
# Read back by plain OpenROAD, as a chip team would: outline and pins of the abstract, clock
# to output from slow to fast, and each corner's parasitics on the final netlist.
VIEWS_CELL_LEFS = $(VIEWS_KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(VIEWS_MEMORIES:%=$(VIEWS_KIT)/libs.ref/sky130_sram_macros/lef/%.lef)
VIEWS_CHECK = VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
	VIEWS_DEF=$(VIEWS_FINAL).def \
	VIEWS_NETLIST=$(VIEWS_DIR)/ivtc.v VIEWS_MEMORY_LIBS="$(VIEWS_MEMORY_LIBS)" \
	VIEWS_CELL_LIBS="$(VIEWS_CORNERS:%=$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__%.lib)" \
	VIEWS_CORNERS="$(VIEWS_CORNERS)"
VIEWS_CHECK_RUN = openroad -no_init -exit flow/views_check.tcl

views-check: views
	$(VIEWS_CHECK) VIEWS_ABSTRACT=$(VIEWS_DIR)/ivtc.lef \
	  VIEWS_TIMING="$(VIEWS_CORNERS:%=$(VIEWS_DIR)/ivtc_%.lib)" \
	  VIEWS_SPEF="$(VIEWS_CORNERS:%=$(VIEWS_DIR)/ivtc_%.spef)" $(VIEWS_CHECK_RUN) | tee $(VIEWS_WORK)/check.log

# The check must fail on views with met5 in the abstract, the slow and fast models swapped and
# a cut parasitics file
VIEWS_CASE = $(VIEWS_WORK)/case
views-check-case: views
	@mkdir -p $(VIEWS_CASE)
	sed 's/LAYER met4 ;/LAYER met5 ;/' $(VIEWS_DIR)/ivtc.lef > $(VIEWS_CASE)/ivtc.lef
	head -c 2000000 $(VIEWS_DIR)/ivtc_tt_025C_1v80.spef > $(VIEWS_CASE)/ivtc_tt_025C_1v80.spef
	! $(VIEWS_CHECK) VIEWS_ABSTRACT=$(VIEWS_CASE)/ivtc.lef \
	  VIEWS_TIMING="$(addprefix $(VIEWS_DIR)/ivtc_,ff_n40C_1v95.lib tt_025C_1v80.lib ss_100C_1v60.lib)" \
	  VIEWS_SPEF="$(VIEWS_DIR)/ivtc_ss_100C_1v60.spef $(VIEWS_CASE)/ivtc_tt_025C_1v80.spef $(VIEWS_DIR)/ivtc_ff_n40C_1v95.spef" \
	  $(VIEWS_CHECK_RUN) > $(VIEWS_CASE)/check.log 2>&1
	grep -m 1 "^FAIL supply" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL met5" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL timing" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL clock to output" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL parasitics" $(VIEWS_CASE)/check.log
