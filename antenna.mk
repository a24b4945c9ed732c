# che: antenna figures of the abstract, and the stricter antenna deck on the hand-off GDS

VIEW_SOURCE ?= $(B)
PDK_ROOT ?= /opt/pdk
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(VIEW_SOURCE)/antenna
ANTENNA_THREADS ?= 4

.PHONY: check-views-antenna-fault lef-antenna-fault antenna-strict

# The read-back must fail on a copy of the abstract whose pin car_valid has
# lost its antenna figures.
check-views-antenna-fault: $(VIEW_SOURCE)/handoff/che.v $(VIEW_SOURCE)/handoff/che.lef
	@mkdir -p $(VIEW_SOURCE)/check
	python3 flow/check_views.py --netlist $(VIEW_SOURCE)/handoff/che.v --lef $(VIEW_SOURCE)/handoff/che.lef
	awk '/^  PIN car_valid$$/ { pin = 1 } pin && /^ *ANTENNA(GATE|DIFF)AREA / { next } /^  END car_valid$$/ { pin = 0 } { print }' \
	  $(VIEW_SOURCE)/handoff/che.lef > $(VIEW_SOURCE)/check/che_no_antenna.lef
	test $$(grep -c '^ *ANTENNA' $(VIEW_SOURCE)/handoff/che.lef) -eq $$(( $$(grep -c '^ *ANTENNA' $(VIEW_SOURCE)/check/che_no_antenna.lef) + 2 ))
	python3 flow/check_views.py --netlist $(VIEW_SOURCE)/handoff/che.v --lef $(VIEW_SOURCE)/check/che_no_antenna.lef \
	  > $(VIEW_SOURCE)/check/views_no_antenna.log 2>&1; test $$? -eq 1
	cat $(VIEW_SOURCE)/check/views_no_antenna.log
	grep -q 'lef: car_valid has no ANTENNAGATEAREA' $(VIEW_SOURCE)/check/views_no_antenna.log
	grep -q 'lef: car_valid has no ANTENNADIFFAREA' $(VIEW_SOURCE)/check/views_no_antenna.log

# The kit's deck takes any diffusion on a net as a diode once the top metal
# joins it, and then holds the whole net to the ratios with a diode (20,000 on
# metal). The copy holds every net to the ratios without a diode, and counts a
# layer's area only while no diffusion of 0.16 um2 or more is joined up to
# that layer. The deck looks for its rule values beside itself, so the copy is
# pointed at the kit's folder.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e "s/put('has_diode', area(d) > 0.16 ? 1 : 0)/put('has_diode', 0)/" \
	  -e "s/{ var => eval(layer.to_s) }/{ 'd' => diode, var => eval(layer.to_s) }/" \
	  -e "s|put('#{ratio_name}', area(#{var}) / area)|put('#{ratio_name}', area(d) >= 0.16 ? 0 : area(#{var}) / area)|" \
	  -e "s|^\( *\)script_dir = File.expand_path(File.dirname(__FILE__))$$|\1script_dir = '$(ANTENNA_DECKS)'|" \
	  $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4
	grep -q "put('has_diode', 0)" $@.new
	grep -q "'d' => diode, var =>" $@.new
	grep -q "area(d) >= 0.16 ? 0 : area(#{var})" $@.new
	grep -q "script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

# Violations are listed, not failed, because a ratio of up to 220 against the
# limit of 200 may stand. Only a run without a report fails. The deck takes a
# relative report path from the GDS's folder, so every path is absolute.
antenna-strict: $(ANTENNA_DIR)/strict.drc $(VIEW_SOURCE)/handoff/che.gds
	rm -f $(ANTENNA_DIR)/strict.lyrdb $(ANTENNA_DIR)/strict_summary.txt
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(VIEW_SOURCE)/handoff/che.gds) -rd topcell=che \
	  -rd report=$(abspath $(ANTENNA_DIR)/strict.lyrdb) -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(ANTENNA_DIR)/strict_deck.log) \
	  > $(ANTENNA_DIR)/strict.log 2>&1 || { tail -n 30 $(ANTENNA_DIR)/strict.log; exit 1; }
	test -s $(ANTENNA_DIR)/strict.lyrdb
	python3 flow/antenna_summary.py $(ANTENNA_DIR)/strict.lyrdb > $(ANTENNA_DIR)/strict_summary.txt
	head -n 50 $(ANTENNA_DIR)/strict_summary.txt
	tail -n 1 $(ANTENNA_DIR)/strict_summary.txt

# The figures must fail on cell views whose input pins have lost their gate
# area, since every input port's net holds a gate, and write no abstract.
lef-antenna-fault: $(VIEW_SOURCE)/handoff/che.lef $(VIEW_SOURCE)/final.def
	@mkdir -p $(VIEW_SOURCE)/check
	grep -v '^ *ANTENNAGATEAREA ' $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $(VIEW_SOURCE)/check/cells_no_gate.lef
	! grep -q 'ANTENNAGATEAREA' $(VIEW_SOURCE)/check/cells_no_gate.lef
	rm -f $(VIEW_SOURCE)/check/che_no_gate.lef
	python3 flow/lef_antenna.py --abstract $(VIEW_SOURCE)/handoff/che.lef --cell-lef $(VIEW_SOURCE)/check/cells_no_gate.lef \
	  --cell-lef $(PLATFORM_DIR)/lef/$(SRAM).lef --def $(VIEW_SOURCE)/final.def --output $(VIEW_SOURCE)/check/che_no_gate.lef \
	  > $(VIEW_SOURCE)/check/lef_antenna_no_gate.log 2>&1; test $$? -eq 1
	head -n 5 $(VIEW_SOURCE)/check/lef_antenna_no_gate.log
	grep -q '^ERROR net .* of port .* connects .*, and .* gives that pin no antenna figure$$' $(VIEW_SOURCE)/check/lef_antenna_no_gate.log
	test ! -e $(VIEW_SOURCE)/check/che_no_gate.lef
