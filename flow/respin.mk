# METAL-ONLY RESPIN, LAYOUT
# The splice rule is cut on the base's routed database, and the 2:2 lockout on top of the
# splice rule's. Each stage rewires spare cells and reroutes only the touched nets, then the
# flow's final report and GDS merge run on the result as a flow variant of its own. The
# stage's files for sign-off are copied to build/eco/STAGE/layout, beside the synthesized
# netlist of the stage's patched RTL, which the sign-off's equivalence compares with.

RESPIN_WORK = build/eco
RESPIN_SCRIPTS = flow/respin/eco_steps.tcl $(CELL_LIB)
SPLICE_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/splice
LOCKOUT_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/respin

.PHONY: respin-splice respin-lockout respin-layout respin-equiv

respin-layout: respin-splice respin-lockout

# The base's final database must exist before its content is hashed
$(SPLICE_RESULTS)/eco.sha256: final FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(RESPIN_SCRIPTS) flow/respin/splice_rule.tcl,)

$(LOCKOUT_RESULTS)/eco.sha256: $(SPLICE_RESULTS)/6_final.odb FORCE
	$(call stamp,$(SPLICE_RESULTS)/6_final.odb $(RESPIN_SCRIPTS) flow/respin/lockout_22.tcl flow/respin/find_hooks.py,)

# The nets that the lockout cuts into, found by function in the splice rule's netlist
$(LOCKOUT_RESULTS)/hooks.tcl: $(LOCKOUT_RESULTS)/eco.sha256
	mkdir -p $(@D)
	python3 flow/respin/find_hooks.py --netlist $(SPLICE_RESULTS)/6_final.v --liberty $(CELL_LIB) --out $@.part
	mv $@.part $@

# eco_stage: variant, input database, script
define eco_stage
	rm -f $(@D)/6_final.*
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath $(3)) \
	    ECO_INPUT=$(2) ECO_OUTPUT=$(@D)/6_1_fill.odb.part ECO_SPARES=$(@D)/spares_taken.csv ECO_HOOKS=$(@D)/hooks.tcl
	mv $(@D)/6_1_fill.odb.part $@
endef

$(SPLICE_RESULTS)/6_1_fill.odb: $(SPLICE_RESULTS)/eco.sha256
	$(call eco_stage,splice,$(FLOW_RESULTS)/6_final.odb,flow/respin/splice_rule.tcl)

$(LOCKOUT_RESULTS)/6_1_fill.odb: $(LOCKOUT_RESULTS)/eco.sha256 $(LOCKOUT_RESULTS)/hooks.tcl
	$(call eco_stage,respin,$(SPLICE_RESULTS)/6_final.odb,flow/respin/lockout_22.tcl)

# Final report, DEF, netlist, parasitics and the merged GDS of a stage
$(SPLICE_RESULTS)/6_final.odb: $(SPLICE_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=splice do-6_report do-gds

$(LOCKOUT_RESULTS)/6_final.odb: $(LOCKOUT_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=respin do-6_report do-gds

# Files that the stage's sign-off reads
define eco_layout
	mkdir -p $(RESPIN_WORK)/$(1)/layout
	cp $(2)/6_final.def $(RESPIN_WORK)/$(1)/layout/ivtc.def
	cp $(2)/6_final.gds $(RESPIN_WORK)/$(1)/layout/ivtc.gds
	cp $(2)/6_final.v $(RESPIN_WORK)/$(1)/layout/ivtc.v
	cp $(2)/spares_taken.csv $(RESPIN_WORK)/$(1)/layout/spares_taken.csv
endef

respin-splice: $(SPLICE_RESULTS)/6_final.odb $(RESPIN_WORK)/splice/synth/ivtc.v
	$(call eco_layout,splice,$(SPLICE_RESULTS))
	cp $(RESPIN_WORK)/splice/synth/ivtc.v $(RESPIN_WORK)/splice/layout/ivtc_synth.v

respin-lockout: $(LOCKOUT_RESULTS)/6_final.odb $(RESPIN_WORK)/respin/synth/ivtc.v
	$(call eco_layout,respin,$(LOCKOUT_RESULTS))
	cp $(RESPIN_WORK)/respin/synth/ivtc.v $(RESPIN_WORK)/respin/layout/ivtc_synth.v

# Each stage's netlist against the RTL with the patches up to it
respin-equiv: respin-layout eco-splice eco-respin
	$(MAKE) --no-print-directory equiv NETLIST=$(RESPIN_WORK)/splice/layout/ivtc.v RTL="$$(echo $(RESPIN_WORK)/splice/rtl/*.sv)"
	$(MAKE) --no-print-directory equiv NETLIST=$(RESPIN_WORK)/respin/layout/ivtc.v RTL="$$(echo $(RESPIN_WORK)/respin/rtl/*.sv)"
