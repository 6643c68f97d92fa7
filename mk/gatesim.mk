# Gate-level simulations: scan shift and four-state reset

GATESIM := $(BUILD)/gatesim
GATE_NETLIST := $(RESULTS)/6_final.v
GATE_CHAINS := $(RESULTS)/4_scan_chains.tsv
GATE_CELLS := $(GATESIM)/cells/asap7_cells.v
GATE_MACROS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv
GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SCAN_BREAKS := cut swap short loose gate

.PHONY: scan-sim reset-sim scan-sim-broken reset-sim-broken

# Cell models
# The kit models its cells in RVT only. The netlist uses LVT and SLVT cells,
# whose logic is the same, so the models are copied under both names at run
# time. The primitives stay in the LVT copy alone.
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
	SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(GATE_CELLS): $(CELL_MODELS)
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ >> $@

# Scan shift
# The chains are traced through the netlist and held to the chain list of
# the last restitch. The flush then takes its lengths from that list.
scan-sim: $(FLOW)/final.done $(GATE_NETLIST) $(GATE_CHAINS) $(GATE_CELLS)
	mkdir -p $(GATESIM)/scan
	rm -f $(GATESIM)/scan/chains.args
	python3 scripts/scan_chains.py $(GATE_NETLIST) $(GATE_CHAINS) $(GATESIM)/scan/chains.args
	$(call simulate,$(GATESIM)/scan/shift.log,scan_shift_tb,$(GATE_CELLS) $(GATE_MACROS) $(GATE_NETLIST) \
		tb/gate/scan_shift_tb.sv $$(cat $(GATESIM)/scan/chains.args)) || { tail -20 $(GATESIM)/scan/shift.log; exit 1; }
	grep -E '^(chain |scan_chains_failed)' $(GATESIM)/scan/shift.log
	grep -x 'SCAN PASS' $(GATESIM)/scan/shift.log

# Each broken netlist must fail both the trace and the flush, and the flush
# must fail on its own check, not on a compile error. The functional flop
# taken off its chain in loose.v must be counted as unchained, though it is
# tied like a spare flop.
scan-sim-broken: scan-sim
	mkdir -p $(GATESIM)/broken
	python3 scripts/scan_break.py $(GATE_NETLIST) $(GATE_CHAINS) $(GATESIM)/broken
	for variant in $(SCAN_BREAKS); do \
		if python3 scripts/scan_chains.py $(GATESIM)/broken/$$variant.v $(GATE_CHAINS) $(GATESIM)/broken/$$variant.args \
			> $(GATESIM)/broken/trace_$$variant.log 2>&1; then \
			echo "scan trace passed on $$variant.v"; exit 1; \
		fi; \
		head -1 $(GATESIM)/broken/trace_$$variant.log; \
		if test $$variant = loose; then \
			grep -x 'scan_flops_unchained 1' $(GATESIM)/broken/trace_loose.log || exit 1; \
		fi; \
		if $(call simulate,$(GATESIM)/broken/shift_$$variant.log,scan_shift_tb,$(GATE_CELLS) $(GATE_MACROS) \
			$(GATESIM)/broken/$$variant.v tb/gate/scan_shift_tb.sv $$(cat $(GATESIM)/scan/chains.args)); then \
			echo "scan flush passed on $$variant.v"; exit 1; \
		fi; \
		grep -qx 'SCAN FAIL' $(GATESIM)/broken/shift_$$variant.log || { tail -20 $(GATESIM)/broken/shift_$$variant.log; exit 1; }; \
		echo "scan_broken_$$variant $$(grep '^scan_chains_failed' $(GATESIM)/broken/shift_$$variant.log)"; \
	done

# Four-state reset
reset-sim: $(FLOW)/final.done $(GATE_NETLIST) $(GATE_CELLS)
	mkdir -p $(GATESIM)/reset
	$(call simulate,$(GATESIM)/reset/rtl.log,reset_tb,-Irtl $(GATE_CELLS) $(GATE_MACROS) $(GATE_RTL) \
		tb/gate/reset_tb.sv) || { tail -20 $(GATESIM)/reset/rtl.log; exit 1; }
	grep -x 'RESET PASS' $(GATESIM)/reset/rtl.log
	$(call simulate,$(GATESIM)/reset/netlist.log,reset_tb,$(GATE_CELLS) $(GATE_MACROS) $(GATE_NETLIST) \
		tb/gate/reset_tb.sv) || { tail -20 $(GATESIM)/reset/netlist.log; exit 1; }
	grep -x 'RESET PASS' $(GATESIM)/reset/netlist.log
	sed -n 's/^reset_/reset_rtl_/p' $(GATESIM)/reset/rtl.log
	sed -n 's/^reset_/reset_netlist_/p' $(GATESIM)/reset/netlist.log

# The write FIFO's out_valid, which drives fab_wr_valid, loses its reset in
# a copy of the RTL and of the netlist. Both runs must end in RESET FAIL.
reset-sim-broken: reset-sim
	mkdir -p $(GATESIM)/broken
	python3 scripts/reset_break.py rtl $(GATE_NETLIST) $(GATESIM)/broken/reset
	! $(call simulate,$(GATESIM)/broken/reset_rtl.log,reset_tb,-I$(GATESIM)/broken/reset/rtl $(GATE_CELLS) $(GATE_MACROS) \
		$(addprefix $(GATESIM)/broken/reset/,$(GATE_RTL)) tb/gate/reset_tb.sv)
	grep -x 'RESET FAIL' $(GATESIM)/broken/reset_rtl.log
	! $(call simulate,$(GATESIM)/broken/reset_netlist.log,reset_tb,$(GATE_CELLS) $(GATE_MACROS) \
		$(GATESIM)/broken/reset/netlist.v tb/gate/reset_tb.sv)
	grep -x 'RESET FAIL' $(GATESIM)/broken/reset_netlist.log
	sed -n 's/^reset_unknown_samples/reset_broken_rtl_unknown_samples/p' $(GATESIM)/broken/reset_rtl.log
	sed -n 's/^reset_unknown_samples/reset_broken_netlist_unknown_samples/p' $(GATESIM)/broken/reset_netlist.log
