# HAND-OFF VIEWS
# Views of the base, the respin and the 100 MHz grade (g100) as their routed layouts stand in the
# flow's results, each in build/views/REVISION. Nothing here runs a flow stage.

FLOW_WORK ?= $(abspath build/flow)
VIEWS_ROOT = build/views
VIEWS_WORK = $(VIEWS_ROOT)/work
VIEWS_REVISIONS = base respin g100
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

# Each revision's constraints with the files that they source: the 82.5 MHz revisions' and the grade's
VIEWS_FLOW_SDC = constraints/ivtc_flow.sdc constraints/ivtc_100_flow.sdc
VIEWS_CONSTRAINTS = $(filter-out $(VIEWS_FLOW_SDC) constraints/ivtc_100_% constraints/grade_%,$(wildcard constraints/*.sdc))
VIEWS_CONSTRAINTS_g100 = $(filter-out $(VIEWS_FLOW_SDC) constraints/ivtc_func.sdc constraints/ivtc_shift.sdc \
	constraints/ivtc_scan_enable.sdc,$(wildcard constraints/*.sdc))

# REVISIONS
# The respin's spare map names the stage that took each cell. The grade's layout is the slew stage's
# result in its own build folder, with its own spares and function-mode constraints.
VIEWS_RESULTS = $(abspath build/flow)/results/sky130hd/ivtc
VIEWS_SPARES = $(VIEWS_RESULTS)/wires/spare_cells.csv
VIEWS_FINAL_base = $(VIEWS_RESULTS)/wires/6_final
VIEWS_FINAL_respin = $(VIEWS_RESULTS)/respin/6_final
VIEWS_TAKEN_respin = $(VIEWS_RESULTS)/splice/spares_taken.csv $(VIEWS_RESULTS)/respin/spares_taken.csv
VIEWS_SIGNOFF_base = build/signoff/ivtc
VIEWS_SIGNOFF_respin = build/signoff/ivtc-respin
VIEWS_FINAL_g100 = $(abspath build/g100/flow)/results/sky130hd/ivtc/wires/6_final
VIEWS_SPARES_g100 = $(abspath build/g100/flow)/results/sky130hd/ivtc/wires/spare_cells.csv
VIEWS_SDC_g100 = ivtc_100_func.sdc
VIEWS_SIGNOFF_g100 = build/signoff/ivtc-100

# views_constraints: revision
views_constraints = $(or $(VIEWS_CONSTRAINTS_$(1)),$(VIEWS_CONSTRAINTS))
VIEWS_SIGNOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEWS_MODES = func shift

.PHONY: views views-check views-check-case $(VIEWS_REVISIONS:%=views-%) $(VIEWS_REVISIONS:%=views-%-layout)
.PHONY: $(VIEWS_REVISIONS:%=views-%-signoff) $(VIEWS_REVISIONS:%=views-check-%)

views: $(VIEWS_REVISIONS:%=views-%)

# The shared run-time copies of the constraints and memory views
# The timing views are written without the driving cell on the inputs, which the model
# would count into every arc from the clock ports.
$(VIEWS_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

# The memories' 0.04 ns limit on address and mask pins is met by no cell; the SDC sets its own
$(VIEWS_WORK)/lib/%.lib: $(VIEWS_KIT)/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# views_revision: revision
define views_revision
views-$(1): views-$(1)-layout views-$(1)-signoff

views-$(1)-layout: $(addprefix $(VIEWS_ROOT)/$(1)/,ivtc.gds ivtc.lef ivtc.v spare_map.csv $(VIEWS_CORNERS:%=ivtc_%.lib) \
	$(VIEWS_CORNERS:%=ivtc_%.spef) $(patsubst constraints/%,sdc/%,$(call views_constraints,$(1))))

# The flow's results are named by a content stamp, not as prerequisites, because the respin's
# have a rule of their own that would run the layout stages
$(VIEWS_WORK)/$(1)/source.sha256: FORCE
	$$(call stamp,$(addprefix $(VIEWS_FINAL_$(1)),.gds .odb .def .v .spef) $(or $(VIEWS_SPARES_$(1)),$(VIEWS_SPARES)) $(VIEWS_TAKEN_$(1)),)

# One session at a time, each with its own thread count
$(VIEWS_ROOT)/$(1)/ivtc.lef: | $(VIEWS_ROOT)/$(1)/ivtc.gds
$(VIEWS_ROOT)/$(1)/ivtc_ss_100C_1v60.lib: | $(VIEWS_ROOT)/$(1)/ivtc.lef
$(VIEWS_ROOT)/$(1)/ivtc_tt_025C_1v80.lib: | $(VIEWS_ROOT)/$(1)/ivtc_ss_100C_1v60.lib
$(VIEWS_ROOT)/$(1)/ivtc_ff_n40C_1v95.lib: | $(VIEWS_ROOT)/$(1)/ivtc_tt_025C_1v80.lib

# LAYOUT, NETLIST AND SPARE MAP
$(VIEWS_ROOT)/$(1)/ivtc.gds: $(VIEWS_WORK)/$(1)/source.sha256 flow/views_pins.py
	@mkdir -p $$(@D)
	klayout -zz -rd source=$(VIEWS_FINAL_$(1)).gds -rd target=$$@ -r flow/views_pins.py

$(VIEWS_ROOT)/$(1)/ivtc.lef: $(VIEWS_WORK)/$(1)/source.sha256 flow/views_abstract.tcl
	@mkdir -p $$(@D)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LAYOUT=$(VIEWS_FINAL_$(1)).odb VIEWS_ABSTRACT=$$@ \
	  $(VIEWS_OPENROAD) -no_init -exit flow/views_abstract.tcl > $(VIEWS_WORK)/$(1)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/abstract.log; exit 1; }

$(VIEWS_ROOT)/$(1)/ivtc.v: $(VIEWS_WORK)/$(1)/source.sha256
	@mkdir -p $$(@D)
	cp $(VIEWS_FINAL_$(1)).v $$@

$(VIEWS_ROOT)/$(1)/spare_map.csv: $(VIEWS_WORK)/$(1)/source.sha256 scripts/spare_map.py
	@mkdir -p $$(@D)
	python3 scripts/spare_map.py --spares $(or $(VIEWS_SPARES_$(1)),$(VIEWS_SPARES)) --def $(VIEWS_FINAL_$(1)).def \
	  $(if $(VIEWS_TAKEN_$(1)),--taken $(VIEWS_TAKEN_$(1))) --out $$@ > $(VIEWS_WORK)/$(1)/spare_map.log \
	  || { cat $(VIEWS_WORK)/$(1)/spare_map.log; exit 1; }

# CONSTRAINTS
# Both modes with the files they source. ports.sdc also sources /opt/signoff/sdc.tcl, whose
# at_mean_arrival places the port budgets against the mean clock arrival of the loaded layout.
$(VIEWS_ROOT)/$(1)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# TIMING VIEWS AND PARASITICS
# One session for each corner: with several corners loaded, the fast view would get the slow
# clock-to-output. The memories have a typical view only, which every corner reads.
$(VIEWS_ROOT)/$(1)/ivtc_%.lib $(VIEWS_ROOT)/$(1)/ivtc_%.spef: $(VIEWS_WORK)/$(1)/source.sha256 flow/views_corner.tcl \
		$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__%.lib $(VIEWS_MEMORY_LIBS) \
		$(patsubst constraints/%,$(VIEWS_WORK)/sdc/%,$(call views_constraints,$(1)))
	@mkdir -p $$(@D)
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LAYOUT=$(VIEWS_FINAL_$(1)).odb VIEWS_RULES=$$(call VIEWS_RC_RULES,$$*) \
	  VIEWS_LIBERTY="$$(filter %.lib,$$^)" \
	  VIEWS_SDC=$(VIEWS_WORK)/sdc/$(or $(VIEWS_SDC_$(1)),ivtc_func.sdc) VIEWS_LIBRARY=ivtc_$$* \
	  VIEWS_SPEF=$(VIEWS_ROOT)/$(1)/ivtc_$$*.spef VIEWS_TIMING=$(VIEWS_ROOT)/$(1)/ivtc_$$*.lib \
	  $(VIEWS_OPENROAD) -no_init -exit flow/views_corner.tcl > $(VIEWS_WORK)/$(1)/$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/$$*.log; exit 1; }

# SIGN-OFF RESULTS
# Copied on every call, and only from a finished sign-off run of the revision
views-$(1)-signoff:
	@test -f $(VIEWS_SIGNOFF_$(1))/report.json \
	  || { echo "FAIL signoff: no sign-off results in $(VIEWS_SIGNOFF_$(1))"; exit 1; }
	rm -rf $(VIEWS_ROOT)/$(1)/signoff
	mkdir -p $(VIEWS_ROOT)/$(1)/signoff
	cp $(VIEWS_SIGNOFF_$(1))/report.json $(VIEWS_ROOT)/$(1)/signoff/
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_SIGNOFF_CORNERS); do \
	  mkdir -p $(VIEWS_ROOT)/$(1)/signoff/timing/$$$$mode/$$$$corner; \
	  cp $(VIEWS_SIGNOFF_$(1))/timing/$$$$mode/$$$$corner/setup.rpt $(VIEWS_SIGNOFF_$(1))/timing/$$$$mode/$$$$corner/hold.rpt \
	    $(VIEWS_ROOT)/$(1)/signoff/timing/$$$$mode/$$$$corner/ || exit 1; \
	done; done

# CHECK
views-check-$(1): views-$(1)-layout
	$$(VIEWS_CHECK) VIEWS_DEF=$(VIEWS_FINAL_$(1)).def VIEWS_NETLIST=$(VIEWS_ROOT)/$(1)/ivtc.v \
	  VIEWS_ABSTRACT=$(VIEWS_ROOT)/$(1)/ivtc.lef \
	  VIEWS_TIMING="$(VIEWS_CORNERS:%=$(VIEWS_ROOT)/$(1)/ivtc_%.lib)" \
	  VIEWS_SPEF="$(VIEWS_CORNERS:%=$(VIEWS_ROOT)/$(1)/ivtc_%.spef)" $$(VIEWS_CHECK_RUN) | tee $(VIEWS_WORK)/$(1)/check.log
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))

# CHECKS
# Read back by plain OpenROAD, as a chip team would: outline and pins of the abstract, clock
# to output from slow to fast, and each corner's parasitics on the final netlist.
VIEWS_CELL_LEFS = $(VIEWS_KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(VIEWS_MEMORIES:%=$(VIEWS_KIT)/libs.ref/sky130_sram_macros/lef/%.lef)
VIEWS_CHECK = VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
	VIEWS_MEMORY_LIBS="$(VIEWS_MEMORY_LIBS)" \
	VIEWS_CELL_LIBS="$(VIEWS_CORNERS:%=$(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__%.lib)" \
	VIEWS_CORNERS="$(VIEWS_CORNERS)"
VIEWS_CHECK_RUN = openroad -no_init -exit flow/views_check.tcl

views-check: $(VIEWS_REVISIONS:%=views-check-%)

# The check must fail on the base's views with met5 in the abstract, the slow and fast models
# swapped and a cut parasitics file
VIEWS_CASE = $(VIEWS_WORK)/case
VIEWS_BASE = $(VIEWS_ROOT)/base
views-check-case: views-base-layout
	@mkdir -p $(VIEWS_CASE)
	sed 's/LAYER met4 ;/LAYER met5 ;/' $(VIEWS_BASE)/ivtc.lef > $(VIEWS_CASE)/ivtc.lef
	head -c 2000000 $(VIEWS_BASE)/ivtc_tt_025C_1v80.spef > $(VIEWS_CASE)/ivtc_tt_025C_1v80.spef
	! $(VIEWS_CHECK) VIEWS_DEF=$(VIEWS_FINAL_base).def VIEWS_NETLIST=$(VIEWS_BASE)/ivtc.v VIEWS_ABSTRACT=$(VIEWS_CASE)/ivtc.lef \
	  VIEWS_TIMING="$(addprefix $(VIEWS_BASE)/ivtc_,ff_n40C_1v95.lib tt_025C_1v80.lib ss_100C_1v60.lib)" \
	  VIEWS_SPEF="$(VIEWS_BASE)/ivtc_ss_100C_1v60.spef $(VIEWS_CASE)/ivtc_tt_025C_1v80.spef $(VIEWS_BASE)/ivtc_ff_n40C_1v95.spef" \
	  $(VIEWS_CHECK_RUN) > $(VIEWS_CASE)/check.log 2>&1
	grep -m 1 "^FAIL supply" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL met5" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL timing" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL clock to output" $(VIEWS_CASE)/check.log
	grep -m 1 "^FAIL parasitics" $(VIEWS_CASE)/check.log
