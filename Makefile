SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BANDS ?=
THREADS ?= 8

RTL := $(sort $(wildcard rtl/*.sv))

# SPEED GRADES
# Empty: the 82.5 MHz revisions (base and respin), built in build/. GRADE=100: the 100 MHz grade of
# the base, from the same RTL and scripts, built in build/g100 with the constraints
# constraints/ivtc_100_*.sdc, whose inputs (period, port shares) stand in constraints/grade_100.sdc.
GRADE ?=
GRADE_BUILD := $(if $(GRADE),build/g$(GRADE),build)
GRADE_NAME := ivtc$(if $(GRADE),_$(GRADE))
SYNTH_NETLIST := $(GRADE_BUILD)/synth/ivtc.v
FLOW_SDC := constraints/$(GRADE_NAME)_flow.sdc
GRADE_DESIGN := $(if $(GRADE),$(GRADE_BUILD)/design.json,design.json)
NETLIST ?= $(SYNTH_NETLIST)

# LIBRARIES
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORIES := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS := $(MEMORIES:%=build/synth/lib/%_TT_1p8V_25C.lib)
MACRO_LEFS := $(MEMORIES:%=$(KIT)/sky130_sram_macros/lef/%.lef)
LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)

comma := ,
space := $(subst ,, )

# Content stamps: the stamp file of a stage holds a hash of its input files and settings, and it
# is rewritten only when that hash changes, so that dates alone never redo a stage.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth equiv bench FORCE
FORCE:

synth: $(SYNTH_NETLIST)

# The memories' views limit their address and mask pins to 0.04 ns, which no cell meets. The
# run-time copies drop that limit, so those pins fall back to the views' default of 0.5 ns.
build/synth/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

bench:
	signoff run signoff/ivtc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

include tools/tools.mk
-include flow/flow.mk
include eco/eco.mk
-include flow/trials/trials.mk
include flow/respin.mk
include scripts/checks.mk
include flow/views.mk

# CONTINUOUS INTEGRATION
# The bench at every landing, then the layout through placement held to its SDC, its floorplan
# targets and the RTL, and the mutant proofs. The parts run in three lanes side by side, which
# hold 5, 2 and 8 threads, 15 in all. Each part is a make call of its own whose output is kept
# apart in build/ci/PART.log and printed whole after the last lane ends.
CI_WORK = build/ci
CI_LANE_PROOFS = ci-proofs # 5 places
CI_LANE_CHECKS = ci-checks ci-proofs-respin # 1 thread, then 2 places
CI_LANE_LAYOUT = ci-gating ci-layout ci-layout-grade # 8 threads each
CI_LANE_BENCHES = ci-bench ci-bench-respin # side by side on 4 threads each, once the layout part ends
CI_PARTS = ci-bench ci-gating ci-checks ci-layout ci-layout-grade ci-bench-respin ci-proofs-respin ci-proofs
CI_THREADS = THREADS=8 ECO_THREADS=4

# The respin's patched copy is made once before the lanes start, and the parts take it as made,
# so that no two lanes rewrite its stamp at once.
CI_MADE = -o eco-respin -o $(ECO_WORK)/respin/design.json

.PHONY: ci ci-bench ci-layout ci-layout-grade ci-bench-respin ci-gating ci-checks ci-proofs ci-proofs-respin
.PHONY: place-netlist place-equiv place-early

# ci_lane: parts, one after another. A failed part fails its lane, and the lane goes on.
define ci_lane
( status=0; \
  for part in $(1); do \
      started=$$(date +%s); \
      if $(MAKE) -j1 --no-print-directory $$part $(CI_THREADS) $(CI_MADE) > $(CI_WORK)/$$part.log 2>&1; \
      then result=passed; else result=failed; status=1; fi; \
      seconds=$$(( $$(date +%s) - started )); \
      echo "$$result in $$seconds s" > $(CI_WORK)/$$part.result; \
      echo "ci: $$part $$result in $$seconds s"; \
  done; \
  exit $$status )
endef

# The layout lane's 8 threads go to synthesis and placement first, then to the two bench parts.
# Synthesis is made in this lane alone, so that no other part writes it.
ci:
	rm -rf $(CI_WORK)
	mkdir -p $(CI_WORK)
	$(MAKE) --no-print-directory eco-respin
	@echo "ci: lanes $(strip $(CI_LANE_PROOFS)) | $(strip $(CI_LANE_CHECKS)) | $(strip $(CI_LANE_LAYOUT)), then" \
	  "$(strip $(CI_LANE_BENCHES)) side by side"
	@status=0; \
	$(call ci_lane,$(CI_LANE_PROOFS)) & proofs=$$!; \
	$(call ci_lane,$(CI_LANE_CHECKS)) & checks=$$!; \
	( status=0; \
	  $(call ci_lane,$(CI_LANE_LAYOUT)) || status=1; \
	  $(call ci_lane,$(word 1,$(CI_LANE_BENCHES))) & bench=$$!; \
	  $(call ci_lane,$(word 2,$(CI_LANE_BENCHES))) & respin=$$!; \
	  wait $$bench || status=1; \
	  wait $$respin || status=1; \
	  exit $$status ) & layout=$$!; \
	wait $$proofs || status=1; \
	wait $$checks || status=1; \
	wait $$layout || status=1; \
	for part in $(CI_PARTS); do echo "---- $$part"; cat $(CI_WORK)/$$part.log; done; \
	for part in $(CI_PARTS); do \
	    grep -qs "^passed" $(CI_WORK)/$$part.result && continue; \
	    echo "---- $$part failed, the end of $(CI_WORK)/$$part.log"; \
	    tail -n 40 $(CI_WORK)/$$part.log; \
	done; \
	for part in $(CI_PARTS); do echo "ci: $$part $$(cat $(CI_WORK)/$$part.result 2>/dev/null || echo not run)"; done; \
	exit $$status

# Parts and their threads
ci-bench:
	$(MAKE) --no-print-directory bench THREADS=4

ci-layout: check-floorplan check-floorplan-case place-early place-equiv

# The 100 MHz grade from its own synthesis through placement in its own build folder: its
# floorplan check, sign-off's --early on its placement and the proof of its placed netlist
ci-layout-grade:
	$(MAKE) --no-print-directory GRADE=100 check-floorplan place-early place-equiv

ci-bench-respin: bench-respin

ci-checks: bench-checks bench-checks-case

# The share of registers behind gates, and the register-by-register proof against release 1.4,
# each with its bad case
ci-gating: gated-count gated-count-case rtl-equiv rtl-equiv-case

ci-proofs-respin: MUTANT_THREADS = 2
ci-proofs-respin: mutant-case mutant-proofs-respin survivor-cases-splice

# The base's proofs of the mutants that the sign-off's draw leaves alive, with their controls and
# the survivors' bench cases. read_address_lemma's miter, which takes about 400 s, starts at once
# and sets the part's length with 6 places or more; with 5 the rows end about 100 s later. The
# splice copy's proofs run only in a whole make mutant-proofs outside CI, since they would add
# about 10 minutes to a lane for a copy that is not released.
ci-proofs:
	$(MAKE) --no-print-directory mutant-proofs MUTANT_THREADS=5 -o mutant-case -o mutant-proofs-respin \
	  -o survivor-cases-splice -o mutant-proofs-splice

place-netlist: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl)

place-equiv: place-netlist
	$(MAKE) equiv NETLIST=$(FLOW_RESULTS)/3_place.v

place-early: place $(GRADE_DESIGN)
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def
