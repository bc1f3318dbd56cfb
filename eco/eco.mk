# METAL-ONLY RESPIN, PATCHED COPIES
# Each stage copies the base's RTL, model, bench and design.json to build/eco/STAGE, applies its
# patches in order, writes the cases with the patched generator and points the copy's design.json
# at the copy. A stage is redone only when the content of its inputs changes.

ECO_WORK = build/eco
ECO_THREADS ?= 4
ECO_BASE = $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) design.json eco/eco.mk
ECO_SPLICE_PATCHES = eco/splice_rule.patch eco/splice_rule_bench.patch
ECO_RESPIN_PATCHES = $(ECO_SPLICE_PATCHES) eco/lockout_22.patch eco/lockout_22_bench.patch

.PHONY: eco-splice eco-respin bench-splice bench-respin

eco-splice: $(ECO_WORK)/splice/design.json

eco-respin: $(ECO_WORK)/respin/design.json

$(ECO_WORK)/splice/inputs.sha256: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_SPLICE_PATCHES),$(ECO_SPLICE_PATCHES))

$(ECO_WORK)/respin/inputs.sha256: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_RESPIN_PATCHES),$(ECO_RESPIN_PATCHES))

# The copy is made afresh each time, so a patch that no longer applies fails the stage rather than
# leave an older copy behind. The stage's layout folder is left alone.
define eco_copy
	rm -rf $(@D)/rtl $(@D)/model $(@D)/tb $(@D)/tests $@
	mkdir -p $(@D)/rtl $(@D)/model $(@D)/tb $(@D)/tests/cases
	cp $(RTL) $(@D)/rtl/
	cp $(wildcard model/*.py) $(@D)/model/
	cp $(wildcard tb/*.sv) $(@D)/tb/
	cp design.json $@
	for patch in $(1); do \
	    echo "applying $$patch"; \
	    patch -d $(@D) -s -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 $(@D)/model/gen_cases.py --out $(@D)/tests/cases

	# paths from the project's root, and the bench told where its cases are
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(@D)/\1/#' -e 's#"tests/cases"#"$(@D)/tests/cases"#' \
	    -e 's#"\(+test=[^"]*\)"#"\1 +cases=$(@D)/tests/cases"#' $@
endef

$(ECO_WORK)/splice/design.json: $(ECO_WORK)/splice/inputs.sha256
	$(call eco_copy,$(ECO_SPLICE_PATCHES))

$(ECO_WORK)/respin/design.json: $(ECO_WORK)/respin/inputs.sha256
	$(call eco_copy,$(ECO_RESPIN_PATCHES))

# BENCH OF THE PATCHED COPIES
bench-splice: $(ECO_WORK)/splice/design.json
	signoff run signoff/ivtc_splice.toml -j $(ECO_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-splice

bench-respin: $(ECO_WORK)/respin/design.json
	signoff run signoff/ivtc_respin.toml -j $(ECO_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-respin
