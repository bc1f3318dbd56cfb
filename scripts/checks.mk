# SIGN-OFF AND OWN CHECKS
# FLOW_RESULTS, FLOW_WORK and SIM_RUN come from the including Makefile. OWN_STAGE picks the
# layout that the own checks read: final (default) or place, before the clock tree exists.

SIGNOFF_THREADS ?= 5
OWN_STAGE ?= final
CHECKS_WORK = $(GRADE_BUILD)/checks
PENDING = signoff/pending

ifeq ($(OWN_STAGE),place)
OWN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
OWN_DEF ?= $(FLOW_RESULTS)/3_place.def
SPARES_STAGE = --before-tree
else
OWN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
OWN_DEF ?= $(FINAL_RESULTS)/6_final.def
SPARES_STAGE =
endif

.PHONY: signoff own-checks own-cases scan-check xprop-check spares-check power-sources-check power-sources
.PHONY: bench-checks scan-case scan-capture-case xprop-case spares-case power-sources-case bench-checks-case lockout-case
.PHONY: lockout-no-tie-case lockout-tie-model lockout-quad-proof lockout-quad-proof-case

# The whole sign-off of the base, the respin and the 100 MHz grade, the splice rule's equivalence
# and layout checks, then the own checks of all three and the layer comparison. Every part runs
# even if another fails. The three whole runs go side by side; SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=
SPLICE_CHECKS = lock,design,size,equiv,rtl,structure,crossings,frozen,placement,routing,antenna

signoff: final respin-layout eco-splice eco-respin grade-layout
	status=0; \
	signoff run signoff/ivtc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff-base.log 2>&1 & base=$$!; \
	signoff run signoff/ivtc_respin.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff-respin.log 2>&1 & respin=$$!; \
	signoff run signoff/ivtc_100.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff-100.log 2>&1 & grade=$$!; \
	wait $$base || status=1; \
	wait $$respin || status=1; \
	wait $$grade || status=1; \
	cat build/signoff-base.log build/signoff-respin.log build/signoff-100.log; \
	signoff run signoff/ivtc_splice.toml -j $(SIGNOFF_THREADS) --only $(SPLICE_CHECKS) --out build/signoff/ivtc-splice || status=1; \
	$(MAKE) --no-print-directory respin-equiv || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-respin || status=1; \
	$(MAKE) --no-print-directory own-checks-grade || status=1; \
	$(MAKE) --no-print-directory layer-compare || status=1; \
	exit $$status

own-checks: scan-check xprop-check spares-check power-sources-check clock-report scan-enable-check check-floorplan \
  $(if $(GRADE),views-check-g$(GRADE) outline-check,views-check) bench-checks

# SCAN
# Every chain of the netlist is shifted, and one capture cycle from a pseudo-random state, with
# scan_en low and test_mode high, is compared with the RTL clocked once from the same state,
# register by register. The respin's ECO registers stand in spare flops that no RTL name maps, so
# its netlist is only shifted. SCAN_ARGS can set --capture-test-mode or --seed.
SCAN_RTL ?= $(if $(filter $(RESPIN_RESULTS)/%,$(OWN_NETLIST)),,rtl)
SCAN_ARGS ?=

scan-check:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) $(if $(SCAN_RTL),--rtl-dir $(SCAN_RTL)) $(SCAN_ARGS) \
	  --work $(CHECKS_WORK)/scan --sim "$(SIM_RUN)" --pending $(PENDING)

xprop-check: $(GRADE_DESIGN)
	python3 scripts/xprop.py --design $(GRADE_DESIGN) --work $(CHECKS_WORK)/xprop --sim "$(SIM_RUN)" --pending $(PENDING)

# The bench's runs with the index and status checkers bound into the RTL. The sign-off bench
# refuses bind, so these runs are made here.
bench-checks: $(GRADE_DESIGN)
	python3 scripts/bench_checks.py --design $(GRADE_DESIGN) --config signoff/$(GRADE_NAME).toml --work $(CHECKS_WORK)/bench \
	  --sim "$(SIM_RUN)" --pending $(PENDING)

spares-check:
	python3 scripts/check_spares.py --def $(OWN_DEF) --spares $(FLOW_RESULTS)/spare_cells.csv \
	  --lef-dir $(FLOW_WORK)/macros $(SPARES_STAGE) --pending $(PENDING)

power-sources-check:
	python3 scripts/power_sources.py $(OWN_DEF) --check signoff/$(GRADE_NAME).toml --pending $(PENDING)

# Feed points for [power] in the sign-off configuration, printed from the final layout
power-sources:
	python3 scripts/power_sources.py $(FINAL_RESULTS)/6_final.def

# OWN CHECKS OF THE RESPIN
# Scan shift through the respin's netlist, its spares and feed points, its clock tree and scan
# enables, the four-state run and the bound checkers on the patched RTL and bench
RESPIN_RESULTS = $(FLOW_WORK)/results/sky130hd/ivtc/respin
RESPIN_REPORTS = $(FLOW_WORK)/reports/sky130hd/ivtc/respin

.PHONY: own-checks-respin clock-report-respin scan-enable-respin

own-checks-respin: eco-respin
	status=0; \
	$(MAKE) --no-print-directory scan-check OWN_NETLIST=$(RESPIN_RESULTS)/6_final.v CHECKS_WORK=$(CHECKS_WORK)/respin || status=1; \
	$(MAKE) --no-print-directory spares-check OWN_DEF=$(RESPIN_RESULTS)/6_final.def CHECKS_WORK=$(CHECKS_WORK)/respin || status=1; \
	python3 scripts/power_sources.py $(RESPIN_RESULTS)/6_final.def --check signoff/ivtc_respin.toml --pending $(PENDING) || status=1; \
	$(MAKE) --no-print-directory clock-report-respin || status=1; \
	$(MAKE) --no-print-directory scan-enable-respin || status=1; \
	python3 scripts/xprop.py --design build/eco/respin/design.json --work $(CHECKS_WORK)/respin/xprop \
	  --sim "$(SIM_RUN)" --pending $(PENDING) || status=1; \
	python3 scripts/bench_checks.py --design build/eco/respin/design.json --config signoff/ivtc_respin.toml \
	  --work $(CHECKS_WORK)/respin/bench --sim "$(SIM_RUN)" --pending $(PENDING) || status=1; \
	$(MAKE) --no-print-directory lockout-case || status=1; \
	$(MAKE) --no-print-directory lockout-no-tie-case || status=1; \
	$(MAKE) --no-print-directory lockout-tie-model || status=1; \
	$(MAKE) --no-print-directory lockout-quad-proof || status=1; \
	$(MAKE) --no-print-directory lockout-quad-proof-case || status=1; \
	exit $$status

clock-report-respin:
	python3 scripts/clock_report.py --netlist $(RESPIN_RESULTS)/6_final.v --spef $(RESPIN_RESULTS)/6_final.spef \
	  --sdc constraints/ivtc_func.sdc $(CLOCK_CORNERS) --threads $(FLOW_THREADS) $(CLOCK_LIMITS) \
	  --report $(RESPIN_REPORTS)/clock_sinks.tsv --levels $(RESPIN_REPORTS)/clock_stages.tsv --enables $(RESPIN_REPORTS)/clock_enables.tsv \
	  | tee $(RESPIN_REPORTS)/clock_report.txt

scan-enable-respin:
	python3 scripts/scan_enable.py --netlist $(RESPIN_RESULTS)/6_final.v --spef $(RESPIN_RESULTS)/6_final.spef \
	  --sdc $(SCAN_ENABLE_SDC) $(CLOCK_CORNERS) --threads $(FLOW_THREADS) --report $(RESPIN_REPORTS)/scan_enable.tsv \
	  --paths $(RESPIN_REPORTS)/scan_enable_paths.txt | tee $(RESPIN_REPORTS)/scan_enable.txt

# SCAN ENABLE TIMING
# scan_en from its pin to every scan flop's scan enable and every clock gate's test enable in shift
# mode with scan_en free, setup at ss and hold at ff, on the final netlist with its extracted
# parasitics. A gate's test enable is timed against the clock at its CLK pin.
SCAN_ENABLE_SDC = constraints/$(GRADE_NAME)_scan_enable.sdc

.PHONY: scan-enable-check scan-enable-case

scan-enable-check: $(FINAL_STAGE)
	python3 scripts/scan_enable.py --netlist $(FINAL_RESULTS)/6_final.v --spef $(FINAL_RESULTS)/6_final.spef \
	  --sdc $(SCAN_ENABLE_SDC) $(CLOCK_CORNERS) --threads $(FLOW_THREADS) --report $(FINAL_REPORTS)/scan_enable.tsv \
	  --paths $(FINAL_REPORTS)/scan_enable_paths.txt | tee $(FINAL_REPORTS)/scan_enable.txt

# The check must fail on the same layout when the tester switches scan_en at the end of the period,
# at the scan flops and at the clock gates
scan-enable-case: $(FINAL_STAGE)
	mkdir -p $(CHECKS_WORK)/scan_enable_late
	! python3 scripts/scan_enable.py --netlist $(FINAL_RESULTS)/6_final.v --spef $(FINAL_RESULTS)/6_final.spef \
	  --sdc tests/cases/scan_enable_late/late.sdc $(CLOCK_CORNERS) --threads $(FLOW_THREADS) \
	  > $(CHECKS_WORK)/scan_enable_late/check.log 2>&1
	grep "^FAIL ss_100C_1v60 setup: .* scan enables of flops under 0 ns" $(CHECKS_WORK)/scan_enable_late/check.log
	grep "^FAIL ss_100C_1v60 setup: .* test enables of clock gates under 0 ns" $(CHECKS_WORK)/scan_enable_late/check.log

# BAD CASES
# Each check must fail on its case, with at least the items that the case lists.
define expect_failures
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(1) | sort -u > $(1).failed
	sort -u $(2) | comm -23 - $(1).failed | { ! grep . ; } || { echo "$(2): not all listed items failed"; exit 1; }
endef

own-cases: scan-case scan-capture-case xprop-case spares-case power-sources-case clock-report-case scan-enable-case check-floorplan-case \
  views-check-case bench-checks-case

scan-case:
	mkdir -p $(CHECKS_WORK)/scan_broken
	! python3 scripts/scan_shift.py --netlist tests/cases/scan_broken/netlist.v --work $(CHECKS_WORK)/scan_broken \
	  --sim "$(SIM_RUN)" > $(CHECKS_WORK)/scan_broken/check.log
	$(call expect_failures,$(CHECKS_WORK)/scan_broken/check.log,tests/cases/scan_broken/expected.txt)

# The open clock gate whose registers change most in scan-check's capture, with its enable held
# low in a copy of the netlist. Its registers then keep their loaded values, and the capture must
# fail at the chains' outputs and nowhere else.
scan-capture-case: scan-check
	rm -rf $(CHECKS_WORK)/capture_gate_low
	mkdir -p $(CHECKS_WORK)/capture_gate_low
	python3 tests/cases/capture_gate_low/hold_gate.py --gates $(CHECKS_WORK)/scan/gates.tsv --netlist $(OWN_NETLIST) \
	  --out $(CHECKS_WORK)/capture_gate_low/netlist.v
	! python3 scripts/scan_shift.py --netlist $(CHECKS_WORK)/capture_gate_low/netlist.v --rtl-dir $(SCAN_RTL) $(SCAN_ARGS) \
	  --work $(CHECKS_WORK)/capture_gate_low --sim "$(SIM_RUN)" > $(CHECKS_WORK)/capture_gate_low/check.log
	grep "^FAIL scan/capture/chain" $(CHECKS_WORK)/capture_gate_low/check.log
	! grep -v "^FAIL scan/capture/chain" $(CHECKS_WORK)/capture_gate_low/check.log | grep "^FAIL"

xprop-case:
	rm -rf $(CHECKS_WORK)/xprop_unreset
	mkdir -p $(CHECKS_WORK)/xprop_unreset
	cp -r rtl $(CHECKS_WORK)/xprop_unreset/rtl
	cd $(CHECKS_WORK)/xprop_unreset && patch -s -p1 < $(CURDIR)/tests/cases/xprop_unreset/recon_ctrl.patch
	! python3 scripts/xprop.py --design design.json --rtl-dir $(CHECKS_WORK)/xprop_unreset/rtl \
	  --work $(CHECKS_WORK)/xprop_unreset --sim "$(SIM_RUN)" > $(CHECKS_WORK)/xprop_unreset/check.log
	$(call expect_failures,$(CHECKS_WORK)/xprop_unreset/check.log,tests/cases/xprop_unreset/expected.txt)

# bench_case: case folder, RTL patch in it
define bench_case
	rm -rf $(CHECKS_WORK)/$(1)
	mkdir -p $(CHECKS_WORK)/$(1)
	cp -r rtl $(CHECKS_WORK)/$(1)/rtl
	cd $(CHECKS_WORK)/$(1) && patch -s -p1 < $(CURDIR)/tests/cases/$(1)/$(2)
	! python3 scripts/bench_checks.py --design design.json --rtl-dir $(CHECKS_WORK)/$(1)/rtl \
	  --work $(CHECKS_WORK)/$(1) --sim "$(SIM_RUN)" > $(CHECKS_WORK)/$(1)/check.log
	$(call expect_failures,$(CHECKS_WORK)/$(1)/check.log,tests/cases/$(1)/expected.txt)
endef

# bench_errors: bench logs, list. The bench's error lines without their times, values and
# parenthesized details name its failing checks, one line for each.
define bench_errors
	sed -n -E -e 's/^\[[0-9]+\] ERROR //' -e T -e 's/ \([^)]*\)//g' \
	  -e ':value' -e 's/(^| )[0-9a-f]*[0-9][0-9a-f]*([:,;]?( |$$))/\1N\2/' -e 't value' -e p \
	  $(1) | LC_ALL=C sort -u > $(2)
endef

# window_case: case folder, RTL patch in it. The sign-off bench alone, without the bound checkers,
# must fail on the patched RTL, and its error lines must be exactly those of the case's
# window_expected.txt.
define window_case
	rm -rf $(CHECKS_WORK)/$(1)_window
	mkdir -p $(CHECKS_WORK)/$(1)_window
	cp -r rtl $(CHECKS_WORK)/$(1)_window/rtl
	cd $(CHECKS_WORK)/$(1)_window && patch -s -p1 < $(CURDIR)/tests/cases/$(1)/$(2)
	! python3 scripts/bench_checks.py --design design.json --rtl-dir $(CHECKS_WORK)/$(1)_window/rtl --without-checkers \
	  --work $(CHECKS_WORK)/$(1)_window --sim "$(SIM_RUN)" > $(CHECKS_WORK)/$(1)_window/check.log
	$(call bench_errors,$(CHECKS_WORK)/$(1)_window/test=*.log,$(CHECKS_WORK)/$(1)_window/failed.txt)
	diff $(CHECKS_WORK)/$(1)_window/failed.txt tests/cases/$(1)/window_expected.txt
endef

bench-checks-case:
	$(call bench_case,index_past_end,launch_past_end.patch)
	$(call bench_case,status_early,status_reset.patch)
	$(call bench_case,status_late,status_request.patch)
	$(call window_case,status_late,status_request.patch)

# respin_bench_case: case folder, RTL patch in it, run. The patch applies to the respin's
# patched copy. The bench's error lines must be exactly those that the case lists.
define respin_bench_case
	rm -rf $(CHECKS_WORK)/$(1)
	mkdir -p $(CHECKS_WORK)/$(1)
	cp -r $(ECO_WORK)/respin/rtl $(CHECKS_WORK)/$(1)/rtl
	cd $(CHECKS_WORK)/$(1) && patch -s -p1 < $(CURDIR)/tests/cases/$(1)/$(2)
	! python3 scripts/bench_checks.py --design $(ECO_WORK)/respin/design.json --rtl-dir $(CHECKS_WORK)/$(1)/rtl \
	  --runs $(3) --work $(CHECKS_WORK)/$(1) --sim "$(SIM_RUN)" > $(CHECKS_WORK)/$(1)/check.log
	$(call bench_errors,$(CHECKS_WORK)/$(1)/$(subst /,_,$(3)).log,$(CHECKS_WORK)/$(1)/failed.txt)
	diff $(CHECKS_WORK)/$(1)/failed.txt tests/cases/$(1)/expected.txt
endef

# The 2:2 lockout left off the global trellis must fail the no-2:2 check of the lockout run. The
# check starts at the 33rd locked step, which also decides the first field that shows the fault.
LOCKOUT_RUN = test=lockout,stall=1,seed=7,cases=$(ECO_WORK)/respin/tests/cases

lockout-case: eco-respin
	$(call respin_bench_case,lockout_ignored,global_trellis.patch,$(LOCKOUT_RUN))

# Without the tie bar, state 21 wins the tie at the first locked step of the run's tie section,
# and the traceback names it for that field at the 33rd locked step.
lockout-no-tie-case: eco-respin
	$(call respin_bench_case,lockout_no_tie,tie_bar.patch,$(LOCKOUT_RUN))

# The respin model without the tie bar, and without it at the first locked step alone, must give
# the lockout case other outputs, so that the stimulus keeps showing the bar
lockout-tie-model: eco-respin
	python3 tests/cases/lockout_no_tie/model_without_bar.py --model $(ECO_WORK)/respin/model

# The quad bar (quad_bar.patch leaves it out) changes no best state while the forced edit branch
# holds, so no run can fail without it. The proof must fail with that branch left out as well.
lockout-quad-proof:
	python3 tests/cases/lockout_no_quad/quad_bar_proof.py

lockout-quad-proof-case:
	mkdir -p $(CHECKS_WORK)/lockout_no_quad
	! python3 tests/cases/lockout_no_quad/quad_bar_proof.py --without-forced-edit > $(CHECKS_WORK)/lockout_no_quad/proof.log
	grep "step lemma: counterexample" $(CHECKS_WORK)/lockout_no_quad/proof.log

spares-case:
	mkdir -p $(CHECKS_WORK)/spares_bad
	! python3 scripts/check_spares.py --def tests/cases/spares_bad/layout.def \
	  --spares tests/cases/spares_bad/spare_cells.csv --lef-dir tests/cases/spares_bad > $(CHECKS_WORK)/spares_bad/check.log
	$(call expect_failures,$(CHECKS_WORK)/spares_bad/check.log,tests/cases/spares_bad/expected.txt)

power-sources-case:
	mkdir -p $(CHECKS_WORK)/power_moved
	! python3 scripts/power_sources.py tests/cases/power_moved/layout.def \
	  --check tests/cases/power_moved/config.toml > $(CHECKS_WORK)/power_moved/check.log
	$(call expect_failures,$(CHECKS_WORK)/power_moved/check.log,tests/cases/power_moved/expected.txt)

# LAYER COMPARISON
# The final respin against the base: every layer through li1 unchanged, met5 empty in both
LAYER_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_BASE = $(FINAL_RESULTS)/6_final.gds
LAYER_RESPIN = $(FLOW_WORK)/results/sky130hd/ivtc/respin/6_final.gds

.PHONY: layer-compare layer-compare-case

layer-compare:
	mkdir -p $(CHECKS_WORK)/layer_compare
	$(LAYER_PYTHON) scripts/layer_compare.py $(LAYER_BASE) $(LAYER_RESPIN) --threads $(SIGNOFF_THREADS) \
	  | tee $(CHECKS_WORK)/layer_compare/check.log

# The check must fail on the base with one inverter moved by a site
layer-compare-case:
	mkdir -p $(CHECKS_WORK)/layer_moved
	$(LAYER_PYTHON) tests/cases/layer_moved/move_instance.py $(LAYER_BASE) $(CHECKS_WORK)/layer_moved/moved.gds
	! $(LAYER_PYTHON) scripts/layer_compare.py $(LAYER_BASE) $(CHECKS_WORK)/layer_moved/moved.gds \
	  --threads $(SIGNOFF_THREADS) > $(CHECKS_WORK)/layer_moved/check.log
	$(call expect_failures,$(CHECKS_WORK)/layer_moved/check.log,tests/cases/layer_moved/expected.txt)

# MUTANT PROOFS
# Sequential equivalence of the RTL and each surviving mutant of the sign-off, module by module,
# in the base, the respin and the splice stage's copy, with visible changes as controls, and the
# bench runs that show survivors at the pins. Miter builds, provers and replays are
# single-threaded, and at most MUTANT_THREADS of them run at once.
MUTANT_THREADS ?= 3
MUTANT_SECONDS ?= 1800
MUTANT_WORK = build/mutant_proofs

.PHONY: mutant-proofs mutant-case survivor-cases mutant-proofs-respin survivor-cases-splice mutant-proofs-splice

mutant-proofs: mutant-case survivor-cases mutant-proofs-respin survivor-cases-splice mutant-proofs-splice
	mkdir -p $(MUTANT_WORK)
	python3 scripts/mutant_proofs.py --work $(MUTANT_WORK) --threads $(MUTANT_THREADS) --seconds $(MUTANT_SECONDS) \
	  --pending $(PENDING) | tee $(MUTANT_WORK)/check.log

mutant-case:
	mkdir -p $(MUTANT_WORK)
	python3 scripts/start_column_case.py --work $(MUTANT_WORK)/start_column --sim "$(SIM_RUN)" --pending $(PENDING) \
	  | tee $(MUTANT_WORK)/case.log

# Bench runs that show the draw's survivors 10 and 24 at the pins, each on the RTL and on its
# mutated copy
survivor-cases:
	mkdir -p $(MUTANT_WORK)
	python3 scripts/survivor_cases.py --work $(MUTANT_WORK)/survivors --sim "$(SIM_RUN)" --pending $(PENDING) \
	  | tee $(MUTANT_WORK)/survivors.log

# The same proofs on the respin's patched copy, whose draw has the same survivors
mutant-proofs-respin: eco-respin
	mkdir -p $(MUTANT_WORK)_respin
	python3 scripts/mutant_proofs.py --rtl $(ECO_WORK)/respin/rtl --work $(MUTANT_WORK)_respin --threads $(MUTANT_THREADS) \
	  --seconds $(MUTANT_SECONDS) --only 13 100 24 --pending $(PENDING) | tee $(MUTANT_WORK)_respin/check.log

# The splice stage's copy, whose draw leaves the base's survivors 10, 13, 24, 30 and 101. Its
# launch stage reads the splice rule's penalty, so survivor 24's patch has a copy that fits there.
survivor-cases-splice: eco-splice
	mkdir -p $(MUTANT_WORK)
	python3 scripts/survivor_cases.py --design $(ECO_WORK)/splice/design.json --rtl $(ECO_WORK)/splice/rtl \
	  --model $(ECO_WORK)/splice/model --patch best_index=tests/mutants/best_index_splice.patch \
	  --work $(MUTANT_WORK)/survivors_splice --sim "$(SIM_RUN)" --pending $(PENDING) | tee $(MUTANT_WORK)/survivors_splice.log

# Row 100 is the draw's survivor 101. The trace gate's enable stuck open (mutant 23) is proved
# here too, since an earlier run of the same draw left it alive.
SPLICE_PROOFS = 13 100 total_out_count trace_enable 24 total_out_count_scan

mutant-proofs-splice: eco-splice
	mkdir -p $(MUTANT_WORK)_splice
	python3 scripts/mutant_proofs.py --rtl $(ECO_WORK)/splice/rtl --work $(MUTANT_WORK)_splice --threads $(MUTANT_THREADS) \
	  --seconds $(MUTANT_SECONDS) --only $(SPLICE_PROOFS) --pending $(PENDING) | tee $(MUTANT_WORK)_splice/check.log

# POWER TABLES
# Power by group at the workload for the releases and this build's sign-off, then the clock gating
# share of this build. POWER_LABEL names the new column, for example "1.4 (f8)".
POWER_SIGNOFF ?= build/signoff/ivtc
POWER_LABEL ?= this build
# Earlier releases' sign-off folders, where kept, as --run "LABEL=FOLDER" (run record w1 names them)
POWER_RUNS ?=
POWER_WORK = build/power

.PHONY: power-table gating-table power-table-case

power-table:
	mkdir -p $(POWER_WORK)
	python3 scripts/power_table.py $(POWER_RUNS) --run "$(POWER_LABEL)=$(POWER_SIGNOFF)" | tee $(POWER_WORK)/groups.rst

gating-table:
	mkdir -p $(POWER_WORK)
	python3 scripts/gating_table.py --run "$(POWER_LABEL)=$(POWER_SIGNOFF)" \
	  --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --sim "$(SIM_RUN)" --work $(POWER_WORK) \
	  | tee $(POWER_WORK)/gating.rst

# The table must refuse a report without the clock group, and one whose groups miss the total
power-table-case:
	rm -rf $(POWER_WORK)/figure_removed $(POWER_WORK)/groups_apart
	mkdir -p $(POWER_WORK)/figure_removed $(POWER_WORK)/groups_apart
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_WORK)/figure_removed/report.json
	! python3 scripts/power_table.py --run "figure removed=$(POWER_WORK)/figure_removed" 2> $(POWER_WORK)/figure_removed/check.log
	grep "lacks clock_power_mw" $(POWER_WORK)/figure_removed/check.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["sequential_power_mw"] += 0.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_WORK)/groups_apart/report.json
	! python3 scripts/power_table.py --run "groups apart=$(POWER_WORK)/groups_apart" 2> $(POWER_WORK)/groups_apart/check.log
	grep "the groups add up to" $(POWER_WORK)/groups_apart/check.log

# GATED REGISTERS
# At least 85 % of the functional core_clk registers of the synthesized netlist behind a gate,
# and the bad case, with the accumulator ungated as in release 1.4, under it
GATED_LEAST = 85

.PHONY: gated-count gated-count-case

gated-count: $(SYNTH_NETLIST)
	python3 scripts/gated_count.py $(SYNTH_NETLIST) --least $(GATED_LEAST) | tee $(dir $(SYNTH_NETLIST))gated_count.txt

gated-count-case: build/gating_case/ivtc.v
	! python3 scripts/gated_count.py build/gating_case/ivtc.v --least $(GATED_LEAST) > build/gating_case/count.log 2>&1
	grep "gated-count: FAIL" build/gating_case/count.log

# THE 100 MHZ GRADE
# The grade's layout, its own checks and the bad cases that read its layout run in a make of their
# own with GRADE=100, so that every check above reads the grade's build folder, constraints and
# sign-off configuration. The four-state run and the bound checkers read the RTL, which the grade
# shares with the base.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=100

# A grade's design description: design.json with its period and function-mode constraints
build/g%/design.json: design.json constraints/grade_%.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --grade $* --out $@

.PHONY: grade-layout own-checks-grade outline-check outline-check-case

grade-layout:
	$(GRADE_MAKE) wire-eco build/g100/design.json

own-checks-grade: grade-layout
	status=0; \
	$(GRADE_MAKE) own-checks || status=1; \
	for case in scan-capture-case scan-enable-case clock-report-case check-floorplan-case outline-check-case; do \
	    $(GRADE_MAKE) $$case || status=1; \
	done; \
	exit $$status

# OUTLINE
# The grade's abstract against release 1.6's outline and pins: size, pin names, directions, layers,
# shapes and places. The reference is the outline summary of the base's abstract of run f10,
# written by scripts/lef_compare.py --summary; the base's own abstract is held to it as well.
OUTLINE_REFERENCE = flow/outline_1.6.txt

outline-check: views-g100-layout views-base-layout
	mkdir -p $(CHECKS_WORK)/outline
	python3 scripts/lef_compare.py build/views/g100/ivtc.lef --reference $(OUTLINE_REFERENCE) \
	  | tee $(CHECKS_WORK)/outline/check.log
	python3 scripts/lef_compare.py build/views/base/ivtc.lef --reference $(OUTLINE_REFERENCE) \
	  | tee -a $(CHECKS_WORK)/outline/check.log

# The check must fail on a copy of the grade's abstract with a wider outline, one pin renamed, one
# moved by a track and one on another layer
OUTLINE_CASE = $(CHECKS_WORK)/outline_changed
outline-check-case: views-g100-layout
	mkdir -p $(OUTLINE_CASE)
	python3 tests/cases/outline_changed/change_abstract.py build/views/g100/ivtc.lef $(OUTLINE_CASE)/ivtc.lef
	! python3 scripts/lef_compare.py $(OUTLINE_CASE)/ivtc.lef --reference $(OUTLINE_REFERENCE) > $(OUTLINE_CASE)/check.log
	cat $(OUTLINE_CASE)/check.log
	$(call expect_failures,$(OUTLINE_CASE)/check.log,tests/cases/outline_changed/expected.txt)
