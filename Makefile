SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BANDS ?=
THREADS ?= 8

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST := build/synth/ivtc.v
FLOW_SDC := constraints/ivtc_flow.sdc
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
# targets and the RTL.
.PHONY: ci ci-bench ci-layout ci-proofs place-netlist place-equiv place-early

ci: ci-bench ci-layout bench-respin ci-proofs

ci-bench: bench bench-checks bench-checks-case

ci-layout: check-floorplan check-floorplan-case place-early place-equiv

# The proofs of the mutants that the sign-off's draw leaves alive, with their controls, eight
# provers side by side
ci-proofs:
	$(MAKE) --no-print-directory mutant-proofs MUTANT_THREADS=8

place-netlist: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl)

place-equiv: place-netlist
	$(MAKE) equiv NETLIST=$(FLOW_RESULTS)/3_place.v

place-early: place
	signoff run signoff/ivtc.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def
