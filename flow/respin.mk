# METAL-ONLY RESPIN, LAYOUT
# The splice rule is cut on the base's final database (after its wide-wire stage), and the 2:2 lockout on top of the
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
$(SPLICE_RESULTS)/eco.sha256: wire-eco FORCE
	$(call stamp,$(FINAL_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(RESPIN_SCRIPTS) flow/respin/splice_rule.tcl,)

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
	$(call eco_stage,splice,$(FINAL_RESULTS)/6_final.odb,flow/respin/splice_rule.tcl)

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

# EQUIVALENCE OF THE STAGES
# Each stage's netlist is proved against the RTL with the patches up to it. With the clock tree's
# gate copies in the netlist the equivalence checker found no relation between the registers
# within its budget (run record e9). Each copy, found by the clock step's names, is therefore
# checked to take its gate's enable, test enable and clock through buffers and inverters of the
# same parity, and is replaced by a buffer from its gate's output in a copy of the netlist, which
# the checker proves. The names only pick the gate, so a wrong pick fails the check.
# The spare flops that no stage took stand as free registers beside the lockout's four new ones,
# and with them the checker found no relation for the lockout stage on the release 1.6 base. Each
# is checked to reach only scan inputs enabled by scan_en, which the job holds at 0, and is
# replaced by a tie cell. A flop that a stage lists as taken must reach logic, and one that no
# stage lists must not (run record e9).
GATE_COPY_BUFFER = sky130_fd_sc_hd__clkbuf_1
SPLICE_TAKEN = $(RESPIN_WORK)/splice/layout/spares_taken.csv
RESPIN_TAKEN = $(SPLICE_TAKEN) $(RESPIN_WORK)/respin/layout/spares_taken.csv
RESPIN_EQUIV_CASE = build/respin_equiv_case

.PHONY: gate-copies-case spare-ties-case respin-equiv-case

# proof_netlist: layout netlist, spares taken, netlist for the proof
define proof_netlist
	mkdir -p $(dir $(3))
	python3 scripts/gate_copies.py $(1) --buffer $(GATE_COPY_BUFFER) --out $(basename $(3)).copies.v \
	  | tee $(basename $(3)).copies.txt
	python3 scripts/spare_ties.py $(basename $(3)).copies.v $(addprefix --taken ,$(2)) --out $(3) \
	  | tee $(basename $(3)).spares.txt
endef

# On the re-cut respin the lockout stage again ended without an answer against the RTL, with the
# copies merged and the spares tied off (run record e9). Each stage is therefore proved in two
# steps, which give layout = RTL together: the patched RTL against the stage's synthesized
# netlist, with that synthesis's own hints, and then that netlist against the proof's copy of the
# layout netlist, register by register. Both must end equivalent.
# stage_equiv: netlist for the proof, stage
define stage_equiv
	{ $(MAKE) --no-print-directory equiv EQUIV_JOB=equiv_merged NETLIST=$(RESPIN_WORK)/$(2)/synth/ivtc.v \
	    EQUIV_RTL="$$(echo $(RESPIN_WORK)/$(2)/rtl/*.sv)" EQUIV_HINTS=$(RESPIN_WORK)/$(2)/synth/hints && \
	  $(MAKE) --no-print-directory netlist-equiv GOLDEN_NETLIST=$(RESPIN_WORK)/$(2)/synth/ivtc.v NETLIST=$(1); }
endef

respin-equiv: respin-layout eco-splice eco-respin
	$(call proof_netlist,$(RESPIN_WORK)/splice/layout/ivtc.v,$(SPLICE_TAKEN),$(RESPIN_WORK)/splice/equiv/ivtc.v)
	$(call stage_equiv,$(RESPIN_WORK)/splice/equiv/ivtc.v,splice)
	$(call proof_netlist,$(RESPIN_WORK)/respin/layout/ivtc.v,$(RESPIN_TAKEN),$(RESPIN_WORK)/respin/equiv/ivtc.v)
	$(call stage_equiv,$(RESPIN_WORK)/respin/equiv/ivtc.v,respin)

# The copy check must fail on its case with exactly the planted copies, and write no netlist
GATE_COPIES_CASE = tests/cases/gate_copies_bad
gate-copies-case:
	rm -rf build/gate_copies_case
	mkdir -p build/gate_copies_case
	! python3 scripts/gate_copies.py $(GATE_COPIES_CASE)/netlist.v --out build/gate_copies_case/ivtc.v \
	  > build/gate_copies_case/check.log
	cat build/gate_copies_case/check.log
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' build/gate_copies_case/check.log | LC_ALL=C sort | diff - $(GATE_COPIES_CASE)/expected.txt
	grep -q "of which 2 match their gate" build/gate_copies_case/check.log
	test ! -e build/gate_copies_case/ivtc.v

# The spare check must fail on its case with exactly the planted flops, and write no netlist
SPARE_TIES_CASE = tests/cases/spare_ties_bad
spare-ties-case:
	rm -rf build/spare_ties_case
	mkdir -p build/spare_ties_case
	! python3 scripts/spare_ties.py $(SPARE_TIES_CASE)/netlist.v --taken $(SPARE_TIES_CASE)/taken.csv \
	  --out build/spare_ties_case/ivtc.v > build/spare_ties_case/check.log
	cat build/spare_ties_case/check.log
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' build/spare_ties_case/check.log | LC_ALL=C sort | diff - $(SPARE_TIES_CASE)/expected.txt
	grep -q "1 taken by the respin, 2 unused" build/spare_ties_case/check.log
	test ! -e build/spare_ties_case/ivtc.v

# The splice stage's netlist with the D inputs of two status registers swapped must be found
# NOT-EQUIVALENT. With its first gate copy on another gate's enable it must stop at the copy
# check, and with a spare NAND2 on an untaken spare flop's output at the spare check, as must the
# lockout stage's netlist when its list of spares names the other flop of the first flop's group.
# The two bits reset to 1 and 0 and load again while the core is held, so a ring read shows the
# swap within a few edges. Faults that show only after the status handshake or in the core ended
# with no answer (run record e9).
respin-equiv-case: respin-layout eco-splice
	rm -rf $(RESPIN_EQUIV_CASE)
	mkdir -p $(RESPIN_EQUIV_CASE)/register $(RESPIN_EQUIV_CASE)/copy $(RESPIN_EQUIV_CASE)/spare
	python3 tests/cases/respin_equiv/rewire.py $(RESPIN_WORK)/splice/layout/ivtc.v $(RESPIN_EQUIV_CASE)/register/layout.v \
	  --swap "u_ring.active_band_height[2]" "u_ring.active_band_height[3]"
	$(call proof_netlist,$(RESPIN_EQUIV_CASE)/register/layout.v,$(SPLICE_TAKEN),$(RESPIN_EQUIV_CASE)/register/ivtc.v)
	! $(call stage_equiv,$(RESPIN_EQUIV_CASE)/register/ivtc.v,splice) > $(RESPIN_EQUIV_CASE)/register/equiv.log 2>&1
	grep "Verdict: NOT-EQUIVALENT" $(RESPIN_EQUIV_CASE)/register/equiv.log
	python3 tests/cases/respin_equiv/rewire.py $(RESPIN_WORK)/splice/layout/ivtc.v $(RESPIN_EQUIV_CASE)/copy/layout.v \
	  --copy-enable
	! python3 scripts/gate_copies.py $(RESPIN_EQUIV_CASE)/copy/layout.v --out $(RESPIN_EQUIV_CASE)/copy/ivtc.v \
	  > $(RESPIN_EQUIV_CASE)/copy/check.log
	grep "^FAIL .*: copy of .*: GATE from" $(RESPIN_EQUIV_CASE)/copy/check.log
	test ! -e $(RESPIN_EQUIV_CASE)/copy/ivtc.v
	python3 tests/cases/respin_equiv/rewire.py $(RESPIN_WORK)/splice/layout/ivtc.v $(RESPIN_EQUIV_CASE)/spare/layout.v \
	  --spare-reader
	! python3 scripts/spare_ties.py $(RESPIN_EQUIV_CASE)/spare/layout.v $(addprefix --taken ,$(SPLICE_TAKEN)) \
	  --out $(RESPIN_EQUIV_CASE)/spare/ivtc.v > $(RESPIN_EQUIV_CASE)/spare/check.log
	grep "^FAIL .*: reaches A of .*, yet no stage took it" $(RESPIN_EQUIV_CASE)/spare/check.log
	test ! -e $(RESPIN_EQUIV_CASE)/spare/ivtc.v
	mkdir -p $(RESPIN_EQUIV_CASE)/taken
	awk -F, -v OFS=, '!done && $$2 ~ /__s?e?df/ { done = sub(/_flop0$$/, "_flopX", $$1) + sub(/_flop1$$/, "_flop0", $$1); \
	  sub(/_flopX$$/, "_flop1", $$1) } { print }' $(RESPIN_WORK)/respin/layout/spares_taken.csv \
	  > $(RESPIN_EQUIV_CASE)/taken/spares_taken.csv
	! python3 scripts/spare_ties.py $(RESPIN_WORK)/respin/layout/ivtc.v \
	  $(addprefix --taken ,$(SPLICE_TAKEN) $(RESPIN_EQUIV_CASE)/taken/spares_taken.csv) \
	  --out $(RESPIN_EQUIV_CASE)/taken/ivtc.v > $(RESPIN_EQUIV_CASE)/taken/check.log
	grep "^FAIL .*yet no stage took it" $(RESPIN_EQUIV_CASE)/taken/check.log
	test ! -e $(RESPIN_EQUIV_CASE)/taken/ivtc.v
