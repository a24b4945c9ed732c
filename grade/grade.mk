# A grade's RTL and its steps, with GRADE set (see the Makefile)

ifneq ($(GRADE),)

# the grade's RTL: revision C's (revision A's with the patches of B and C), with
# the grade's own files in place of those of the same name
$(B)/rtl.done: $(REVC_DIR)/rtl.done $(GRADE_OWN_RTL)
	rm -rf $(GRADE_RTL_DIR)
	mkdir -p $(GRADE_RTL_DIR)
	cp $(REVC_DIR)/rtl/*.sv $(GRADE_RTL_DIR)/
	$(if $(GRADE_OWN_RTL),cp $(GRADE_OWN_RTL) $(GRADE_RTL_DIR)/)
	touch $@

$(SYNTH_RTL_FILES): $(B)/rtl.done ;

endif

# The 133 MHz grade's layout, own checks and sign-off, from the top without
# GRADE: each step runs in a make of its own with GRADE=che_133. The routed
# picture, the congestion map, the worst paths by group and the clock
# arrivals go with the run records; the comparisons with revision C (supply
# pins and feed points) need revision C's views, which make signoff builds.
GRADE_133 = $(MAKE) GRADE=che_133
CONFIG_133 ?= signoff/che_133.toml

.PHONY: grade-133 signoff-133 check-feed-points-133 feed-points-133

grade-133:
	$(GRADE_133) final
	$(GRADE_133) picture congestion clock-report
	$(GRADE_133) path-groups PATH_GROUPS_STAGE=route_global
	$(GRADE_133) path-groups PATH_GROUPS_STAGE=final

# the feed points of the grade's power grid, for its sign-off, and the check
# that the committed file is that of the current grid
FEED_POINTS_133 = python3 flow/feed_points.py --def build/che_133/placed.def --pitch 100 --offset 50 \
  --workload "test=workload,cases=cases_c"

feed-points-133:
	$(FEED_POINTS_133) -o signoff/che_133.power.toml

check-feed-points-133:
	@mkdir -p build/che_133/check
	$(FEED_POINTS_133) -o build/che_133/check/che_133.power.toml
	cmp build/che_133/check/che_133.power.toml signoff/che_133.power.toml

signoff-133: cases-c
	$(MAKE) grade-133
	$(GRADE_133) scan-sim SCAN_DB=build/che_133/final.odb
	$(GRADE_133) check-floorplan check-feed-points-133
	$(GRADE_133) equiv
	$(GRADE_133) views check-views
	$(GRADE_133) port-nets
	$(GRADE_133) bench-sweep
	$(MAKE) supply-compare
	@status=0; \
	$(GRADE_133) compare-views || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(CONFIG_133) || status=1; \
	exit $$status

# Revision C's routed DEF must have the pins of the table that every layout
# takes (flow/pins.txt), and the check must fail on a copy of that DEF with
# one pin moved 1 mm along its edge.
PIN_TABLE_CHECK := build/che_c/check/pins

.PHONY: grade-pins check-grade-pins check-grade-pins-fault

grade-pins:
	python3 flow/pin_table.py --def build/che_c/final.def -o flow/pins.txt

check-grade-pins:
	@mkdir -p $(PIN_TABLE_CHECK)
	python3 flow/pin_table.py --def build/che_c/final.def -o $(PIN_TABLE_CHECK)/pins.txt
	cmp $(PIN_TABLE_CHECK)/pins.txt flow/pins.txt

check-grade-pins-fault:
	@mkdir -p $(PIN_TABLE_CHECK)
	sed '/^    - car_im0\[0\] + NET/,/PLACED/s/+ PLACED ( 360 \([0-9]*\) ) N ;/+ PLACED ( 360 1\1 ) N ;/' \
	  build/che_c/final.def > $(PIN_TABLE_CHECK)/moved.def
	test $$(diff build/che_c/final.def $(PIN_TABLE_CHECK)/moved.def | grep -c '^>') -eq 1
	python3 flow/pin_table.py --def $(PIN_TABLE_CHECK)/moved.def -o $(PIN_TABLE_CHECK)/moved_pins.txt
	sed -i 's|$(PIN_TABLE_CHECK)/moved.def|build/che_c/final.def|' $(PIN_TABLE_CHECK)/moved_pins.txt
	! cmp -s $(PIN_TABLE_CHECK)/moved_pins.txt flow/pins.txt
	diff $(PIN_TABLE_CHECK)/moved_pins.txt flow/pins.txt | grep '^< car_im0\[0\] '
