# che: the project's own checks and the CI test, included by the top Makefile

CASES_DIR := build/cases
CASE_FILES := $(sort $(wildcard tests/cases/*.case))
PENDING := signoff/pending
CONFIG_B ?= signoff/che_b.toml

.PHONY: cases cases-b test signoff release formal formal-quick check-slack check-cts-slack check-route-slack check-slack-fault noise-test feed-points check-feed-points bench-repeat-fault

# stimulus and expected traces of the bench, written by the reference model
$(CASES_DIR)/cases.inputs: model/che_model.py model/make_cases.py $(CASE_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CASES_DIR)/cases.done: $(CASES_DIR)/cases.inputs
	python3 model/make_cases.py -o $(CASES_DIR) -j 3
	@touch $@

cases: $(CASES_DIR)/cases.done

# Revision B runs its own cases and those of revision A with the impulse flag low. A case of
# its own replaces revision A's of the same name.
CASES_B_DIR := build/cases_b
CASE_B_OWN := $(sort $(wildcard tests/cases/revb/*.case))
CASE_B_FILES := $(CASE_B_OWN) $(filter-out $(addprefix tests/cases/,$(notdir $(CASE_B_OWN))),$(CASE_FILES))

$(CASES_B_DIR)/cases.inputs: model/che_model.py model/make_cases.py $(CASE_B_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CASES_B_DIR)/cases.done: $(CASES_B_DIR)/cases.inputs
	python3 model/make_cases.py --revision B -o $(CASES_B_DIR) -j 3 $(CASE_B_FILES)
	@touch $@

cases-b: $(CASES_B_DIR)/cases.done

noise-test:
	python3 tests/test_noise_average.py

# negative slack passes only while the pending list gives its reason
check-slack: $(B)/placed.def
	python3 flow/check_slack.py --summary $(B)/reports/place_summary.txt --pending $(PENDING) --stage place

check-cts-slack: $(B)/cts.def
	python3 flow/check_slack.py --summary $(B)/reports/cts_summary.txt --pending $(PENDING) --stage cts

check-route-slack: $(B)/final.def
	python3 flow/check_slack.py --summary $(B)/reports/route_summary.txt --pending $(PENDING) --stage route \
	  --overflow $(B)/reports/route_global_summary.txt

# the slack check must fail on a negative slack, and on an overflow, with an empty pending list
check-slack-fault: $(B)/placed.def
	@mkdir -p $(B)/check
	printf '# no rows\n' > $(B)/check/empty_pending
	printf 'func setup wns -0.500 tns -1.000\n' > $(B)/check/negative_summary.txt
	python3 flow/check_slack.py --summary $(B)/check/negative_summary.txt --pending $(B)/check/empty_pending --stage place > $(B)/check/slack_fault.log 2>&1; test $$? -eq 1
	grep -q 'place_setup_slack is not pending' $(B)/check/slack_fault.log
	printf 'global route over adjusted capacity tracks 12 edges 7\n' > $(B)/check/overflow_summary.txt
	python3 flow/check_slack.py --summary $(B)/reports/place_summary.txt --pending $(B)/check/empty_pending --stage place \
	  --overflow $(B)/check/overflow_summary.txt > $(B)/check/overflow_fault.log 2>&1; test $$? -eq 1
	grep -q 'route_overflow is not pending' $(B)/check/overflow_fault.log

# The regs run must fail on revision A's RTL at 8.0 ns and on the grade's at 7.5 ns when the
# clk side performs an access again every second cycle for as long as it sees the forwarded
# request high (tests/faults/serve_repeat.patch). The STATUS clear is then repeated until about
# two clk cycles after reg_ack rises, and the order event of the run's clear sweep is lost.
REPEAT_FAULT_DIR := build/repeat_fault
REPEAT_FAULT_TEXT := after a clear and an event at or after its reg_ack
REPEAT_FAULT_RTL_133 = $(patsubst build/che_133/rtl/%,$(REPEAT_FAULT_DIR)/che_133/rtl/%,$(call read_files,grade/che_133/design.json))

bench-repeat-fault: $(CASES_DIR)/cases.done build/cases_c/cases.done build/che_c/rtl.done
	$(MAKE) GRADE=che_133 build/che_133/rtl.done
	rm -rf $(REPEAT_FAULT_DIR)
	mkdir -p $(REPEAT_FAULT_DIR)/che $(REPEAT_FAULT_DIR)/che_133
	cp -r rtl $(REPEAT_FAULT_DIR)/che/rtl
	cp -r build/che_133/rtl $(REPEAT_FAULT_DIR)/che_133/rtl
	patch -s -d $(REPEAT_FAULT_DIR)/che/rtl -p1 < tests/faults/serve_repeat.patch
	patch -s -d $(REPEAT_FAULT_DIR)/che_133/rtl -p1 < tests/faults/serve_repeat.patch
	$(MAKE) bench-sweep SWEEP_RTL="$(patsubst rtl/%,$(REPEAT_FAULT_DIR)/che/rtl/%,$(RTL_FILES))" \
	  SWEEP_CASES=$(CASES_DIR) SWEEP_TESTS=regs SWEEP_PERIODS=8.0 SWEEP_DIR=$(REPEAT_FAULT_DIR)/che \
	  > $(REPEAT_FAULT_DIR)/che/fault.log 2>&1; test $$? -ne 0
	$(MAKE) bench-sweep SWEEP_RTL="$(REPEAT_FAULT_RTL_133)" \
	  SWEEP_CASES=build/cases_c SWEEP_TESTS=regs SWEEP_PERIODS=7.5 SWEEP_DIR=$(REPEAT_FAULT_DIR)/che_133 \
	  > $(REPEAT_FAULT_DIR)/che_133/fault.log 2>&1; test $$? -ne 0
	cat $(REPEAT_FAULT_DIR)/che/sweep.txt $(REPEAT_FAULT_DIR)/che_133/sweep.txt
	grep -q '^8\.0 *regs *FAIL .*$(REPEAT_FAULT_TEXT)' $(REPEAT_FAULT_DIR)/che/sweep.txt
	grep -q '^7\.5 *regs *FAIL .*$(REPEAT_FAULT_TEXT)' $(REPEAT_FAULT_DIR)/che_133/sweep.txt

# CI: function checks on the RTL, the flow at full size through routing, the
# equivalence proof, early sign-off of the placed design, and our own checks
test: cases
	$(MAKE) docs-check docs-check-fault
	$(MAKE) noise-test
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) formal-quick
	$(MAKE) revb-rtl cases-b
	signoff run $(CONFIG_B) --only design,bench
	$(MAKE) revc-rtl cases-c cases-c-fault formal-revc
	signoff run $(CONFIG_C) --only design,bench
	$(MAKE) place
	$(MAKE) check-slack check-slack-fault
	$(MAKE) cts
	$(MAKE) check-cts-slack
	$(MAKE) final
	$(MAKE) check-route-slack
	$(MAKE) equiv equiv-fault
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-fault check-feed-points
	$(MAKE) scan-sim scan-sim-fault SCAN_DB=$(B)/final.odb
	$(MAKE) fourstate fourstate-fault
	$(MAKE) views check-views check-views-fault check-views-antenna-fault lef-antenna-fault reset-arcs-fault
	$(MAKE) port-nets port-nets-fault
	$(MAKE) compare-views
	$(MAKE) eco eco-plan-fault
	$(MAKE) eco-equiv eco-equiv-fault
	$(MAKE) eco-scan-sim eco-scan-sim-fault
	$(MAKE) views-b
	$(MAKE) port-nets PORT_NETS_SOURCE=$(REVB_DIR)
	$(MAKE) eco-c
	$(MAKE) eco-c-equiv eco-c-equiv-fault
	$(MAKE) eco-c-scan-sim eco-c-scan-sim-fault eco-c-scan-count-fault
	$(MAKE) check-floorplan-c check-floorplan-c-fault
	$(MAKE) masks
	$(MAKE) views-c
	$(MAKE) port-nets PORT_NETS_SOURCE=$(REVC_DIR)
	$(MAKE) check-digests check-digests-fault supply-compare-fault bench-sweep-fault bench-repeat-fault
	$(MAKE) check-grade-pins check-grade-pins-fault
	$(MAKE) GRADE=che_133 build/che_133/rtl.done bench-sweep
	signoff run $(CONFIG_133) --only design,bench
	$(MAKE) GRADE=che_133 final clock-report
	$(MAKE) GRADE=che_133 path-groups path-groups-fault
	$(MAKE) GRADE=che_133 equiv
	$(MAKE) GRADE=che_133 views check-views port-nets
	$(MAKE) supply-compare check-feed-points-133

# The whole sign-off of the three revisions from a clean build, with our own
# checks of the routed design: scan shift, four-state simulation, clock
# arrivals, floorplan and feed points, equivalence, proofs, views, pin nets and
# the timing models against the block. Revision B is the ECO on revision A's
# database, and revision C the metal-only ECO on revision B's, with its mask
# comparison. The model comparisons and the three sign-off runs come last,
# each whatever the others give, then the digests of the three layouts against
# release 1.2's and the 133 MHz grade's build, checks and sign-off (make
# signoff-133), and make fails if any does. It runs outside CI.
SIGNOFF_FLAGS ?= -j 12

signoff: cases
	$(MAKE) final
	$(MAKE) scan-sim SCAN_DB=$(B)/final.odb
	$(MAKE) fourstate fourstate-fault
	$(MAKE) clock-report
	$(MAKE) check-floorplan check-feed-points
	$(MAKE) equiv
	$(MAKE) formal
	$(MAKE) views check-views
	$(MAKE) port-nets
	$(MAKE) cases-b
	$(MAKE) eco
	$(MAKE) eco-equiv eco-scan-sim views-b
	$(MAKE) port-nets PORT_NETS_SOURCE=$(REVB_DIR)
	$(MAKE) cases-c formal-revc
	$(MAKE) eco-c
	$(MAKE) eco-c-equiv eco-c-scan-sim check-floorplan-c masks masks-fault views-c
	$(MAKE) port-nets PORT_NETS_SOURCE=$(REVC_DIR)
	@status=0; \
	$(MAKE) compare-views || status=1; \
	$(MAKE) compare-views VIEW_SOURCE=$(REVB_DIR) || status=1; \
	$(MAKE) compare-views VIEW_SOURCE=$(REVC_DIR) || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(CONFIG) || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(CONFIG_B) || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(CONFIG_C) || status=1; \
	$(MAKE) check-digests || status=1; \
	$(MAKE) signoff-133 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# The release: the same build and the three sign-off runs with the release bars,
# under which an open item fails.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# Proofs of the interpolator's window selection, of the write buffer's bound,
# of the stores' read order, of the STATUS flags, of the register port under an
# rst_n that lands anywhere in a reg_clk cycle and of two trigger registers
# that need no reset, each with a task that must fail. The quick ones also run
# in CI.
FORMAL_DIR = $(abspath build/formal)

formal-quick:
	@rm -rf $(FORMAL_DIR)/fill_window_buffer_bound $(FORMAL_DIR)/fill_window_keep_writes
	@mkdir -p $(FORMAL_DIR)/keep_writes
	patch -s -o $(FORMAL_DIR)/keep_writes/che_pilot_extract.sv rtl/che_pilot_extract.sv tb/formal/faults/keep_abandoned_writes.patch
	cd tb/formal && sby -f fill_window.sby -d $(FORMAL_DIR)/fill_window_buffer_bound buffer_bound
	cd tb/formal && sby -f fill_window.sby -d $(FORMAL_DIR)/fill_window_keep_writes keep_writes; test $$? -eq 2
	@rm -rf $(FORMAL_DIR)/read_order $(FORMAL_DIR)/read_order_abandon_read
	@mkdir -p $(FORMAL_DIR)/abandon_read
	patch -s -o $(FORMAL_DIR)/abandon_read/che_pilot_extract.sv rtl/che_pilot_extract.sv tb/formal/faults/abandon_read.patch
	cd tb/formal && sby -f read_order.sby -d $(FORMAL_DIR)/read_order prove
	cd tb/formal && sby -f read_order.sby -d $(FORMAL_DIR)/read_order_abandon_read abandon_read; test $$? -eq 2
	@rm -rf $(FORMAL_DIR)/status_bits_prove $(FORMAL_DIR)/status_bits_cover $(FORMAL_DIR)/status_bits_clear_wins
	@mkdir -p $(FORMAL_DIR)/status_clear_wins
	patch -s -o $(FORMAL_DIR)/status_clear_wins/che_regs.sv rtl/che_regs.sv tests/formal/faults/status_clear_wins.patch
	cd tests/formal && sby -f status_bits.sby -d $(FORMAL_DIR)/status_bits_prove prove
	cd tests/formal && sby -f status_bits.sby -d $(FORMAL_DIR)/status_bits_cover set_over_clear
	cd tests/formal && sby -f status_bits.sby -d $(FORMAL_DIR)/status_bits_clear_wins clear_wins; test $$? -eq 2
	@rm -rf $(FORMAL_DIR)/port_reset_prove $(FORMAL_DIR)/port_reset_cover $(FORMAL_DIR)/port_reset_async_clear
	@mkdir -p $(FORMAL_DIR)/port_async_clear
	patch -s -o $(FORMAL_DIR)/port_async_clear/che_regs.sv rtl/che_regs.sv tests/formal/faults/port_async_clear.patch
	cd tests/formal && sby -f port_reset.sby -d $(FORMAL_DIR)/port_reset_prove prove
	cd tests/formal && sby -f port_reset.sby -d $(FORMAL_DIR)/port_reset_cover cover
	cd tests/formal && sby -f port_reset.sby -d $(FORMAL_DIR)/port_reset_async_clear async_clear; test $$? -eq 2

formal: formal-quick
	@mkdir -p $(FORMAL_DIR)
	cd tb/formal && sby -f fill_window.sby -d $(FORMAL_DIR)/fill_window prove
	cd tb/formal && sby -f tap_pipeline.sby -d $(FORMAL_DIR)/tap_pipeline prove
	cd tb/formal && ! sby -f fill_window.sby -d $(FORMAL_DIR)/fill_window_no_reset no_reset
	cd tb/formal && ! sby -f tap_pipeline.sby -d $(FORMAL_DIR)/tap_pipeline_wrong_stage wrong_stage
	cd tb/formal && sby -f lost_reset.sby -d $(FORMAL_DIR)/lost_reset_offset offset
	cd tb/formal && sby -f lost_reset.sby -d $(FORMAL_DIR)/lost_reset_weight weight
	cd tb/formal && sby -f lost_reset.sby -d $(FORMAL_DIR)/lost_reset_offset_stuck offset_stuck; test $$? -eq 2
	cd tb/formal && sby -f lost_reset.sby -d $(FORMAL_DIR)/lost_reset_weight_unguarded weight_unguarded; test $$? -eq 2

# IR-drop feed points of the sign-off configuration, from the power grid
FEED_POINTS = python3 flow/feed_points.py --def $(B)/placed.def --pitch 100 --offset 50

# Revisions B and C have the same grid and take their power from their own workload runs.
FEED_POINTS_B = $(FEED_POINTS) --workload "test=workload,cases=cases_b"
FEED_POINTS_C = $(FEED_POINTS) --workload "test=workload,cases=cases_c"

feed-points: $(B)/placed.def
	$(FEED_POINTS) -o signoff/che.power.toml
	$(FEED_POINTS_B) -o signoff/che_b.power.toml
	$(FEED_POINTS_C) -o signoff/che_c.power.toml

# the committed feed points must be those of the current grid
check-feed-points: $(B)/placed.def
	@mkdir -p $(B)/check
	$(FEED_POINTS) -o $(B)/check/che.power.toml
	cmp $(B)/check/che.power.toml signoff/che.power.toml
	$(FEED_POINTS_B) -o $(B)/check/che_b.power.toml
	cmp $(B)/check/che_b.power.toml signoff/che_b.power.toml
	$(FEED_POINTS_C) -o $(B)/check/che_c.power.toml
	cmp $(B)/check/che_c.power.toml signoff/che_c.power.toml
