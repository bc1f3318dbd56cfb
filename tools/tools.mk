# TOOLS
SYNTH := gatesyn
SIM := poppy
EQUIV := eqcheck
LAYOUT := laypnr
FLOW_ENV := OPENROAD_EXE=$(shell command -v $(LAYOUT))

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version)

# SYNTHESIS
SYNTH_DIR := $(GRADE_BUILD)/synth
SYNTH_INPUTS = $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/netlist.py tools/tools.mk
SYNTH_SETTINGS = BANDS=$(BANDS) $(CELL_LIB) $(MACRO_LIBS) $(LEFS) $(TOOL_VERSIONS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# synthesize: output folder, RTL files
define synthesize
	@mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_BANDS=$(BANDS) SYNTH_RTL="$(2)" \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(FLOW_SDC) \
	    $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(1)/synth.log
	python3 tools/netlist.py test-enables $(1)/ivtc.gates.v $@.part
	python3 tools/netlist.py counts $@.part $(1)/cells.txt
	mv $@.part $@
	cat $(1)/cells.txt
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(MACRO_LIBS)
	$(call synthesize,$(SYNTH_DIR),$(RTL))

# The respin's patched copies of the RTL, for the sign-off of each stage
ECO_SYNTH_INPUTS = tools/synth.tcl tools/netlist.py tools/tools.mk $(wildcard constraints/*.sdc)

build/eco/%/synth/inputs.sha256: build/eco/%/design.json FORCE
	$(call stamp,$(wildcard build/eco/$*/rtl/*.sv) $(ECO_SYNTH_INPUTS),$(SYNTH_SETTINGS))

.PRECIOUS: build/eco/%/synth/inputs.sha256 build/eco/%/synth/ivtc.v

build/eco/%/synth/ivtc.v: build/eco/%/synth/inputs.sha256 $(MACRO_LIBS)
	$(call synthesize,build/eco/$*/synth,$(sort $(wildcard build/eco/$*/rtl/*.sv)))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
EQUIV_DIR = $(shell readlink -m build)/equiv/$(subst /,_,$(patsubst build/%,%,$(basename $(NETLIST))))
EQUIV_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(notdir $(CELL_LIB) $(MACRO_LIBS)),'in/$(lib)'))
EQUIV_JOB ?= equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_RTL ?= $(RTL)
EQUIV_INPUTS = $(NETLIST) $(EQUIV_RTL) tools/$(EQUIV_JOB).yaml tools/netlist.py tools/tools.mk
EQUIV_SETTINGS = BANDS=$(BANDS) $(CELL_LIB) $(MACRO_LIBS) $(TOOL_VERSIONS) $(wildcard $(EQUIV_HINTS)/*)

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256 $(NETLIST) $(MACRO_LIBS)
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	cp $(CELL_LIB) $(MACRO_LIBS) $(@D)/in/
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(@D)/in/hints; fi
	python3 tools/netlist.py equivalence-copy $(NETLIST) $(@D)/in/net.v --remove-port scan_out
	$(SYNTH) ref --top ivtc $(if $(BANDS),-G BANDS=$(BANDS)) $(addprefix --lib $(@D)/in/,$(notdir $(CELL_LIB) $(MACRO_LIBS))) \
	    --remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(EQUIV_RTL)
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(if $(wildcard $(EQUIV_HINTS)),'in/hints')|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/$(EQUIV_JOB).yaml > $(@D)/job.yaml
	cd $(@D) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" equiv.log; exit $$status
	touch $@

# NETLIST AGAINST NETLIST
# A layout netlist is proved against the synthesized netlist that it was built from, register by
# register and with every clock gate kept as a cell.
GOLDEN_NETLIST ?= $(SYNTH_NETLIST)
NETLIST_EQUIV_DIR = $(shell readlink -m build)/netlist_equiv/$(subst /,_,$(patsubst build/%,%,$(basename $(NETLIST))))
NETLIST_EQUIV_INPUTS = $(GOLDEN_NETLIST) $(NETLIST) tools/equiv_netlists.yaml tools/netlist.py tools/tools.mk

.PHONY: netlist-equiv

netlist-equiv: $(NETLIST_EQUIV_DIR)/pass

$(NETLIST_EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(NETLIST_EQUIV_INPUTS),$(CELL_LIB) $(MACRO_LIBS) $(TOOL_VERSIONS))

$(NETLIST_EQUIV_DIR)/pass: $(NETLIST_EQUIV_DIR)/inputs.sha256 $(GOLDEN_NETLIST) $(NETLIST) $(MACRO_LIBS)
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	cp $(CELL_LIB) $(MACRO_LIBS) $(@D)/in/
	python3 tools/netlist.py equivalence-copy $(GOLDEN_NETLIST) $(@D)/in/golden.v --remove-port scan_out
	python3 tools/netlist.py equivalence-copy $(NETLIST) $(@D)/in/net.v --remove-port scan_out
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv_netlists.yaml > $(@D)/job.yaml
	cd $(@D) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" equiv.log; exit $$status
	touch $@

# A missing tool stops the build at once
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(SIM) $(EQUIV) $(LAYOUT); do \
	    command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# SIMULATION
# Four-state runs of a top and its files, with the cells' timing left out
SIM_RUN = $(SIM) sim -nospecify --threads 1 --top

# MUTANT EQUIVALENCE
# A sequential check of one mutated copy against the RTL, both after a reset, with the
# memories and clock gates as boxes. The reference writer keeps word cells, which the checker
# reads only in the golden design, so both designs are mapped to Yosys's gate cells first.
MUTANT ?= 13
MUTANT_MODULE ?= ivtc_cadence_dec
MUTANT_EQUIV_DIR = $(shell readlink -m build)/mutant_equiv/$(MUTANT)
MUTANT_EQUIV_LIBS = $(CELL_LIB) $(MACRO_LIBS)
MUTANT_GATES = read_verilog -icells $(1); hierarchy -top $(MUTANT_MODULE); techmap; setundef -zero; opt_clean; \
	write_verilog -noexpr -noattr $(2)

.PHONY: mutant-equiv

mutant-equiv: $(MACRO_LIBS)
	rm -rf $(MUTANT_EQUIV_DIR)
	mkdir -p $(MUTANT_EQUIV_DIR)/in $(MUTANT_EQUIV_DIR)/mutant
	cp -r rtl $(MUTANT_EQUIV_DIR)/mutant/rtl
	patch -s -p1 -d $(MUTANT_EQUIV_DIR)/mutant < tests/mutants/$(MUTANT).patch
	cp $(MUTANT_EQUIV_LIBS) $(MUTANT_EQUIV_DIR)/in/
	for side in original mutant; do \
	    if [ $$side = original ]; then sources="$(RTL)"; else sources="$(MUTANT_EQUIV_DIR)/mutant/rtl/*.sv"; fi; \
	    $(SYNTH) ref --top $(MUTANT_MODULE) -G BANDS=$(or $(BANDS),10) $(addprefix --lib $(MUTANT_EQUIV_DIR)/in/,$(notdir $(MUTANT_EQUIV_LIBS))) \
	        -o $(MUTANT_EQUIV_DIR)/in/$$side.ref.v $$sources > $(MUTANT_EQUIV_DIR)/$$side.ref.log 2>&1 || exit 1; \
	    yosys -q -p '$(foreach lib,$(notdir $(MUTANT_EQUIV_LIBS)),read_liberty -lib $(MUTANT_EQUIV_DIR)/in/$(lib);)' \
	        -p "$(call MUTANT_GATES,$(MUTANT_EQUIV_DIR)/in/$$side.ref.v,$(MUTANT_EQUIV_DIR)/in/$$side.v)" || exit 1; \
	    cp $(MUTANT_EQUIV_DIR)/in/$$side.ref.v.boxes $(MUTANT_EQUIV_DIR)/in/$$side.v.boxes; \
	done
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(notdir $(MUTANT_EQUIV_LIBS)),'in/$(lib)'))|" \
	    -e "s|@TOP@|$(MUTANT_MODULE)|g" -e "s|@THREADS@|$(THREADS)|" tools/mutant_equiv.yaml > $(MUTANT_EQUIV_DIR)/job.yaml
	cd $(MUTANT_EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" equiv.log; exit $$status

# RTL AGAINST RELEASE 1.4
# The RTL is proved equal to that of the base commit register by register, paired by name, with
# every clock gate read as its enable and scan_en and test_mode held low (function mode). Both
# designs are written as references and mapped to Yosys's gate cells, as for the mutant proofs, so
# the x bits of out-of-range reads become 0 on both sides alike. The golden RTL is read from the
# repository's history, and the later store interlock and ring restart mends are applied to it,
# ported by hand to its ungated code (RTL_BASE_PATCH), so that the proof still covers the gating
# alone.
RTL_BASE_COMMIT ?= 9eae25b
RTL_BASE_PATCH = tests/rtl_equiv/mends_on_1.4.patch
RTL_EQUIV_DIR = $(shell readlink -m build)/rtl_equiv$(RTL_EQUIV_SUFFIX)
RTL_EQUIV_SOURCES ?= $(RTL)
RTL_EQUIV_LIBS = $(CELL_LIB) $(MACRO_LIBS)

.PHONY: rtl-equiv

rtl-equiv: $(RTL_EQUIV_DIR)/pass

$(RTL_EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_EQUIV_SOURCES) $(RTL_BASE_PATCH) tools/rtl_equiv.yaml tools/tools.mk,BANDS=$(BANDS) $(RTL_BASE_COMMIT) $(RTL_EQUIV_LIBS) $(TOOL_VERSIONS))

$(RTL_EQUIV_DIR)/pass: $(RTL_EQUIV_DIR)/inputs.sha256 $(MACRO_LIBS)
	rm -rf $(@D)/in $(@D)/golden_rtl $@
	mkdir -p $(@D)/in $(@D)/golden_rtl
	cp $(RTL_EQUIV_LIBS) $(@D)/in/
	for file in $$(git ls-tree --name-only $(RTL_BASE_COMMIT) rtl/); do \
	    git show $(RTL_BASE_COMMIT):$$file > $(@D)/golden_rtl/$$(basename $$file) || exit 1; \
	done
	patch -s -p2 -d $(@D)/golden_rtl --no-backup-if-mismatch -r - < $(RTL_BASE_PATCH)
	for side in golden candidate; do \
	    if [ $$side = golden ]; then sources="$$(ls $(@D)/golden_rtl/*.sv)"; else sources="$(RTL_EQUIV_SOURCES)"; fi; \
	    $(SYNTH) ref --top ivtc -G BANDS=$(or $(BANDS),10) $(addprefix --lib $(@D)/in/,$(notdir $(RTL_EQUIV_LIBS))) \
	        -o $(@D)/in/$$side.ref.v $$sources > $(@D)/$$side.ref.log 2>&1 || { tail -20 $(@D)/$$side.ref.log; exit 1; }; \
	    yosys -q -p '$(foreach lib,$(notdir $(RTL_EQUIV_LIBS)),read_liberty -lib $(@D)/in/$(lib);)' \
	        -p "read_verilog -icells $(@D)/in/$$side.ref.v; hierarchy -top ivtc; techmap; setundef -zero; opt_clean; \
	            write_verilog -noexpr -noattr $(@D)/in/$$side.v" || exit 1; \
	done
	cmp $(@D)/in/golden.ref.v.boxes $(@D)/in/candidate.ref.v.boxes
	cp $(@D)/in/golden.ref.v.boxes $(@D)/in/golden.v.boxes
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(notdir $(RTL_EQUIV_LIBS)),'in/$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/rtl_equiv.yaml > $(@D)/job.yaml
	cd $(@D) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -h "Verdict" equiv.log; exit $$status
	touch $@

# The pipeline gate of the reconstructor without the term that opens it for pixel_second's first
# edge after reset: the paired proof must not pass. Since the packed arrays' registers pair by
# behaviour, it ends with no answer and names a register whose data differs (u_rpath's
# pixel_second_reg up to release 1.7, u_rctl.mask_entry_reg[2][17] in release 1.8).
.PHONY: rtl-equiv-case

rtl-equiv-case:
	rm -rf build/rtl_equiv_case_rtl
	mkdir -p build/rtl_equiv_case_rtl
	cp -r rtl build/rtl_equiv_case_rtl/rtl
	patch -s -p1 -d build/rtl_equiv_case_rtl < tests/cases/rtl_equiv_enable/pipeline_gate.patch
	! $(MAKE) --no-print-directory rtl-equiv RTL_EQUIV_SUFFIX=_case \
	    RTL_EQUIV_SOURCES="$$(echo build/rtl_equiv_case_rtl/rtl/*.sv)" > build/rtl_equiv_case.log 2>&1
	grep -E "Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)" build/rtl_equiv_case.log

# The gated-register count's bad case: the RTL with release 1.4's ungated accumulator, synthesized
# like the block, must fall under the count's share
build/gating_case/ivtc.v: $(RTL) $(MACRO_LIBS) FORCE
	rm -rf build/gating_case
	mkdir -p build/gating_case/rtl
	cp $(RTL) build/gating_case/rtl/
	git show $(RTL_BASE_COMMIT):rtl/ivtc_region_acc.sv | sed 's/\btest_mode\b/scan_en/' > build/gating_case/rtl/ivtc_region_acc.sv
	$(call synthesize,build/gating_case,$(addprefix build/gating_case/rtl/,$(notdir $(RTL))))
