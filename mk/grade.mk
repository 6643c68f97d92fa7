# The written constraints and the design file held to the speed grade

.PHONY: grade-check grade-check-broken other-grade-timing

GRADE_CHECK := $(BUILD)/grade/check

grade-check: $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP)_shift.sdc $(GRADE_DESIGN) scripts/grade_check.py
	python3 scripts/grade_check.py $(CLK_PERIOD_PS) $(GRADE_DESIGN) $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP)_shift.sdc

# The check must fail on an rst_n bound left at 1250 ps (or 1111 ps at the
# 800 MHz grade) and on a design file of another grade.
GRADE_STALE_PS = $(if $(filter 1250,$(CLK_PERIOD_PS)),1111,1250)

grade-check-broken: $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP)_shift.sdc $(GRADE_DESIGN) scripts/grade_check.py scripts/grade_design.py
	mkdir -p $(GRADE_CHECK)
	sed 's/\(-from \[get_ports {rst_n}\]\) [0-9.]*/\1 $(GRADE_STALE_PS).0000/' $(BUILD)/views/$(TOP).sdc > $(GRADE_CHECK)/stale_reset.sdc
	if python3 scripts/grade_check.py $(CLK_PERIOD_PS) $(GRADE_DESIGN) $(GRADE_CHECK)/stale_reset.sdc $(BUILD)/views/$(TOP)_shift.sdc \
		> $(GRADE_CHECK)/stale_reset.log; then echo "grade check passed a stale rst_n bound"; exit 1; fi
	grep -q "FAIL .*max delay rst_n $(GRADE_STALE_PS)" $(GRADE_CHECK)/stale_reset.log
	python3 scripts/grade_design.py design.json $(GRADE_STALE_PS) $(GRADE_CHECK)/stale_design.json
	if python3 scripts/grade_check.py $(CLK_PERIOD_PS) $(GRADE_CHECK)/stale_design.json $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP)_shift.sdc \
		> $(GRADE_CHECK)/stale_design.log; then echo "grade check passed a design file of another grade"; exit 1; fi
	grep -q "FAIL .*target_ns" $(GRADE_CHECK)/stale_design.log
	@echo "grade check fails on both damaged inputs"

# This layout timed by the sign-off command at another grade's constraints
OTHER_PERIOD_PS ?= 1250
OTHER_GRADE := $(BUILD)/grade-$(OTHER_PERIOD_PS)

other-grade-timing: $(FLOW)/final.done scripts/grade_design.py
	python3 scripts/grade_design.py design.json $(OTHER_PERIOD_PS) $(OTHER_GRADE)/design.json
	signoff run signoff/$(TOP).toml -D clk_period_ps=$(OTHER_PERIOD_PS) -D design=$(OTHER_GRADE)/design.json \
		-j $(SIGNOFF_CORES) --only timing --out $(BUILD)/signoff/timing-$(OTHER_PERIOD_PS)

# The committed defaults name one grade: the Makefile's CLK_PERIOD_PS, the
# design file's clk clock and the sign-off configuration's clk_period_ps.
# The broken run gives it a design file at 1,000 ps, a grade of neither.
.PHONY: grade-defaults grade-defaults-broken

grade-defaults:
	python3 scripts/grade_defaults.py Makefile design.json signoff/$(TOP).toml

grade-defaults-broken: scripts/grade_design.py
	mkdir -p $(GRADE_CHECK)
	python3 scripts/grade_design.py design.json 1000 $(GRADE_CHECK)/default_design.json
	if python3 scripts/grade_defaults.py Makefile $(GRADE_CHECK)/default_design.json signoff/$(TOP).toml \
		> $(GRADE_CHECK)/defaults.log; then echo "grade defaults passed a design file of another grade"; exit 1; fi
	grep -q "FAIL  the committed grade defaults differ" $(GRADE_CHECK)/defaults.log
	@echo "grade defaults check fails on a design file of another grade"
