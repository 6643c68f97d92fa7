# Tools behind the metal-only ECO: gatesyn maps the changed logic onto the
# spare kinds, and eqcheck proves the patched base against the new netlist.

# The changed logic is mapped onto the spare kinds alone, from Liberty that
# the ECO script cuts from the kit's for those kinds.
# $(call map_to_spares,OUT,TOP,LIBERTY_DIR,SOURCE)
define map_to_spares
gatesyn --top $(2) $(addprefix --lib ,$(sort $(wildcard $(3)/*.lib))) -o $(1) $(4) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
endef

# The base's netlist with the edit list applied, against the new synthesis,
# both written without the scan outputs, in functional mode. Registers are
# free, so the spare flop that holds a new register pairs by function.
# $(call eco_equivalence,DIR,KIT_LIBERTY_DIR)
ECO_EQUIVALENCE_INPUTS := tools/eco.mk tools/eqcheck_eco.yaml

define eco_equivalence
sed -e 's|@LIBERTY@|$(2)|g' tools/eqcheck_eco.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
grep -h "Verdict" $(1)/eqcheck.log
endef
