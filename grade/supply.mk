# che: supply pins and feed points of a grade against revision C's, included by the top Makefile

SUPPLY_LEF_REF ?= build/che_c/handoff/che.lef
SUPPLY_POWER_REF ?= signoff/che_c.power.toml
SUPPLY_LEF ?= build/che_133/handoff/che.lef
SUPPLY_POWER ?= signoff/che_133.power.toml
# the build folder above a LEF's handoff folder
SUPPLY_BUILD = $(patsubst %/handoff/,%,$(dir $(SUPPLY_LEF)))
SUPPLY_REPORT ?= $(SUPPLY_BUILD)/reports/supply.txt
COMPARE_SUPPLY = python3 flow/compare_supply.py --lef-ref $(SUPPLY_LEF_REF) --power-ref $(SUPPLY_POWER_REF)

.PHONY: supply-compare supply-compare-fault

# The LEF and power files are read as they stand and are not prerequisites,
# so this rule never starts a view or layout step.
supply-compare:
	@mkdir -p $(dir $(SUPPLY_REPORT))
	$(COMPARE_SUPPLY) --lef $(SUPPLY_LEF) --power $(SUPPLY_POWER) > $(SUPPLY_REPORT) 2>&1; \
	  status=$$?; cat $(SUPPLY_REPORT); exit $$status

# The reference must pass against itself, and fail against a copy of its LEF
# with the first TopMetal1 rectangle of VDD moved east by one grid step and
# against a copy of its power file with the first feed point of VDD moved north
# by one step, each miss named. A copy of the LEF without its supply pins must
# stop the comparison (exit 2).
SUPPLY_CHECK = $(patsubst %/handoff/,%,$(dir $(SUPPLY_LEF_REF)))/check/supply
SUPPLY_GRID_UM := 0.005

supply-compare-fault:
	@mkdir -p $(SUPPLY_CHECK)
	$(COMPARE_SUPPLY) --lef $(SUPPLY_LEF_REF) --power $(SUPPLY_POWER_REF) \
	  > $(SUPPLY_CHECK)/same.log 2>&1; status=$$?; cat $(SUPPLY_CHECK)/same.log; test $$status -eq 0

	awk -v step=$(SUPPLY_GRID_UM) -v note=$(SUPPLY_CHECK)/moved_shape.txt ' \
	  $$1 == "PIN" { pin = $$2; layer = "" } $$1 == "LAYER" { layer = $$2 } \
	  !moved && pin == "VDD" && layer == "TopMetal1" && $$1 == "RECT" && NF == 6 { \
	    print "TopMetal1 RECT " $$2 " " $$3 " " $$4 " " $$5 > note; \
	    $$2 = sprintf("%.3f", $$2 + step); $$4 = sprintf("%.3f", $$4 + step); \
	    print "TopMetal1 RECT " $$2 " " $$3 " " $$4 " " $$5 > note; \
	    $$0 = "        " $$0; moved = 1 } \
	  { print } END { exit !moved }' $(SUPPLY_LEF_REF) > $(SUPPLY_CHECK)/che.lef
	test $$(diff $(SUPPLY_LEF_REF) $(SUPPLY_CHECK)/che.lef | grep -c '^>') -eq 1
	$(COMPARE_SUPPLY) --lef $(SUPPLY_CHECK)/che.lef --power $(SUPPLY_POWER_REF) \
	  > $(SUPPLY_CHECK)/shape.log 2>&1; test $$? -eq 1
	cat $(SUPPLY_CHECK)/shape.log
	grep -F "VDD: missing $$(sed -n 1p $(SUPPLY_CHECK)/moved_shape.txt)" $(SUPPLY_CHECK)/shape.log
	grep -F "VDD: extra $$(sed -n 2p $(SUPPLY_CHECK)/moved_shape.txt)" $(SUPPLY_CHECK)/shape.log

	awk -v step=$(SUPPLY_GRID_UM) -v note=$(SUPPLY_CHECK)/moved_point.txt ' \
	  !moved && /^sources\.VDD = / && match($$0, /\["[^"]*", [0-9.]+, [0-9.]+\]/) { \
	    before = substr($$0, RSTART, RLENGTH); split(substr(before, 2, RLENGTH - 2), field, ", "); \
	    after = "[" field[1] ", " field[2] ", " sprintf("%.3f", field[3] + step) "]"; \
	    $$0 = substr($$0, 1, RSTART - 1) after substr($$0, RSTART + RLENGTH); \
	    print before > note; print after > note; moved = 1 } \
	  { print } END { exit !moved }' $(SUPPLY_POWER_REF) > $(SUPPLY_CHECK)/che.power.toml
	test $$(diff $(SUPPLY_POWER_REF) $(SUPPLY_CHECK)/che.power.toml | grep -c '^>') -eq 1
	$(COMPARE_SUPPLY) --lef $(SUPPLY_LEF_REF) --power $(SUPPLY_CHECK)/che.power.toml \
	  > $(SUPPLY_CHECK)/point.log 2>&1; test $$? -eq 1
	cat $(SUPPLY_CHECK)/point.log
	grep -F "VDD: missing feed point $$(sed -n 1p $(SUPPLY_CHECK)/moved_point.txt)" $(SUPPLY_CHECK)/point.log
	grep -F "VDD: extra feed point $$(sed -n 2p $(SUPPLY_CHECK)/moved_point.txt)" $(SUPPLY_CHECK)/point.log

	awk '$$1 == "PIN" { pin = $$2; block = "" } \
	  pin != "" { block = block $$0 "\n"; if ($$1 == "USE" && ($$2 == "POWER" || $$2 == "GROUND")) supply = 1; \
	    if ($$1 == "END" && $$2 == pin) { if (supply) dropped++; else printf "%s", block; \
	      pin = ""; supply = 0 } next } \
	  { print } END { exit !dropped }' $(SUPPLY_LEF_REF) > $(SUPPLY_CHECK)/che_no_supply.lef
	$(COMPARE_SUPPLY) --lef $(SUPPLY_CHECK)/che_no_supply.lef --power $(SUPPLY_POWER_REF) \
	  > $(SUPPLY_CHECK)/no_supply.log 2>&1; test $$? -eq 2
	cat $(SUPPLY_CHECK)/no_supply.log
	grep -F "$(SUPPLY_CHECK)/che_no_supply.lef: MACRO che has no supply pin" $(SUPPLY_CHECK)/no_supply.log
