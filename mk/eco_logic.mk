# Metal-only ECO, logic half: the patched copy, its synthesis and the edit list

include tools/eco.mk

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH ?= eco/rehearsal.patch
ECO_DESIGN := $(ECO)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-edits eco-check eco-edits-broken

# Patched copy
# The patch applies with no fuzz, and a hunk that does not apply stops the
# build, since a shifted hunk could land in the wrong register.
eco-src: $(ECO_SRC)/done

$(ECO_SRC)/done: $(ECO_PATCH) $(RTL_FILES) $(RTL_INCLUDES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json scripts/eco_design.py scripts/grade_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH) > $(ECO)/patch.log \
		|| { cat $(ECO)/patch.log; echo "$(ECO_PATCH) does not apply"; exit 1; }
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(CLK_PERIOD_PS) $(ECO_DESIGN)
	touch $@

# Synthesis of the copy, with the project's own script and constraints
eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/synth/$(TOP).v: $(ECO_SRC)/done tools/synth.tcl tools/tools.mk constraints/pdec.sdc | $(BUILD)/platform/done
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,$(ECO)/synth,$(TOP),constraints/pdec.sdc,$(ECO_RTL_FILES))
	cp $(ECO)/synth/synth.v $@
	cat $(ECO)/synth/reports/results.txt

# Edit list on the routed base
# ECO_BASE_DEF and ECO_BASE_SYNTH may name another build's base; ECO_BASE_READY
# is then left empty.
ECO_BASE_DEF ?= $(RESULTS)/6_final.def
ECO_BASE_SYNTH ?= $(BUILD)/synth/$(TOP).v
ECO_BASE_READY ?= $(FLOW)/final.done
ECO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM
ECO_SCRIPTS := scripts/eco_patch.py scripts/eco_netlist.py

$(ECO)/plan/plan.json: $(ECO)/synth/$(TOP).v $(ECO_BASE_READY) $(ECO_SCRIPTS)
	python3 scripts/eco_patch.py plan --liberty $(ECO_LIBERTY) --base-synth $(ECO_BASE_SYNTH) \
		--new-synth $(ECO)/synth/$(TOP).v --base-def $(ECO_BASE_DEF) --out $(ECO)/plan

$(ECO)/plan/cone_mapped.v: $(ECO)/plan/plan.json tools/eco.mk
	$(call map_to_spares,$@,eco_cone,$(ECO)/plan/spare_cells,$(ECO)/plan/cone.v)

ECO_IMPLEMENT = python3 scripts/eco_patch.py implement --liberty $(ECO_LIBERTY) --plan $(ECO)/plan/plan.json \
	--mapped $(ECO)/plan/cone_mapped.v

eco-edits: $(ECO)/edits.json

$(ECO)/edits.json: $(ECO)/plan/cone_mapped.v $(ECO_SCRIPTS)
	$(ECO_IMPLEMENT) --spares $(ECO)/plan/spares.tsv --edits $@ --report $(ECO)/report.txt \
		--registers $(ECO)/spare_registers.json

# Check before the route: the edit list carried out on the base's netlist,
# compared with the new synthesis by simulation, then proved equal to it.
ECO_APPLY = python3 scripts/eco_patch.py apply --liberty $(ECO_LIBERTY) --base-def $(ECO_BASE_DEF) \
	--plan $(ECO)/plan/plan.json --new-synth $(ECO)/synth/$(TOP).v

eco-check: $(ECO)/check/done

$(ECO)/check/done: $(ECO)/edits.json $(ECO_EQUIVALENCE_INPUTS)
	rm -rf $(ECO)/check && mkdir -p $(ECO)/check/in
	$(ECO_APPLY) --edits $< --registers $(ECO)/spare_registers.json \
		--golden $(ECO)/check/in/golden.v --out $(ECO)/check/in/patched.v | tee $(ECO)/check/apply.log
	$(call eco_equivalence,$(ECO)/check,$(ECO_LIBERTY))
	touch $@

# Broken runs: a spare list without the flop kind must stop the edit list,
# and an edit list that lacks one connection must fail the check. Neither
# may leave an edit list or a patched netlist behind.
ECO_BROKEN := $(ECO)/broken

eco-edits-broken: $(ECO)/edits.json
	rm -rf $(ECO_BROKEN) && mkdir -p $(ECO_BROKEN)
	grep -v SDFH $(ECO)/plan/spares.tsv > $(ECO_BROKEN)/spares_no_flop.tsv
	if $(ECO_IMPLEMENT) --spares $(ECO_BROKEN)/spares_no_flop.tsv --edits $(ECO_BROKEN)/edits.json \
		--report $(ECO_BROKEN)/report.txt --registers $(ECO_BROKEN)/spare_registers.json > $(ECO_BROKEN)/no_flop.log 2>&1; then \
		echo "the edit list was written without a spare flop"; exit 1; fi
	grep -q "no free spare of kind SDFH" $(ECO_BROKEN)/no_flop.log
	test ! -e $(ECO_BROKEN)/edits.json
	python3 -c 'import json, sys; edits = json.load(open(sys.argv[1])); edits["connections"].pop(); \
		json.dump(edits, open(sys.argv[2], "w"), indent=1)' $< $(ECO_BROKEN)/edits_short.json
	if $(ECO_APPLY) --edits $(ECO_BROKEN)/edits_short.json --registers $(ECO)/spare_registers.json \
		--golden $(ECO_BROKEN)/golden.v --out $(ECO_BROKEN)/patched.v > $(ECO_BROKEN)/short.log 2>&1; then \
		echo "the check passed an edit list that lacks a connection"; exit 1; fi
	grep -q "FAIL" $(ECO_BROKEN)/short.log
	test ! -e $(ECO_BROKEN)/patched.v
	@echo "the ECO script stops on a spare list without a flop and on an edit list short of a connection"
