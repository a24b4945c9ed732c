# che: routed DEF and GDS of revisions A, B and C against those of run r24,
# which a rebuild must repeat byte for byte; a GDS stream is compared without
# the dates of its headers (flow/layout_digest.py)

LAYOUT_DIGESTS := runs/r24_digests.txt
LAYOUT_DIGEST = python3 flow/layout_digest.py
DIGEST_FILES = che_def=$(REVA_DIR)/final.def che_gds=$(REVA_DIR)/final.gds \
  che_b_def=$(REVB_DIR)/final.def che_b_gds=$(REVB_DIR)/final.gds \
  che_c_def=$(REVC_DIR)/final.def che_c_gds=$(REVC_DIR)/final.gds

.PHONY: check-digests check-digests-fault

# the layouts as they stand; they are not prerequisites
check-digests:
	$(LAYOUT_DIGEST) check $(LAYOUT_DIGESTS) $(DIGEST_FILES)

# The check must fail on a copy of revision C's DEF with one coordinate moved
# and on a copy of its GDS with one byte changed past the headers, and pass on
# a copy of that GDS whose library date is changed.
DIGEST_FAULT_DIR := $(REVC_DIR)/check/digests

check-digests-fault:
	@mkdir -p $(DIGEST_FAULT_DIR)
	sed '0,/^    - spare_channel1_05_flop sg13g2_sdfrbp_1 + FIXED ( \([0-9]*\) /s//    - spare_channel1_05_flop sg13g2_sdfrbp_1 + FIXED ( 1\1 /' \
	  $(REVC_DIR)/final.def > $(DIGEST_FAULT_DIR)/moved.def
	test $$(cmp -l $(REVC_DIR)/final.def $(DIGEST_FAULT_DIR)/moved.def 2>/dev/null | wc -l) -ge 1
	$(LAYOUT_DIGEST) check $(LAYOUT_DIGESTS) che_c_def=$(DIGEST_FAULT_DIR)/moved.def > $(DIGEST_FAULT_DIR)/moved.log 2>&1; test $$? -eq 1
	grep -q '^DIFFERS che_c_def' $(DIGEST_FAULT_DIR)/moved.log
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[int(sys.argv[3])] ^= 1; open(sys.argv[2], "wb").write(data)' \
	  $(REVC_DIR)/final.gds $(DIGEST_FAULT_DIR)/byte.gds 100000
	$(LAYOUT_DIGEST) check $(LAYOUT_DIGESTS) che_c_gds=$(DIGEST_FAULT_DIR)/byte.gds > $(DIGEST_FAULT_DIR)/byte.log 2>&1; test $$? -eq 1
	grep -q '^DIFFERS che_c_gds' $(DIGEST_FAULT_DIR)/byte.log
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[16] ^= 1; open(sys.argv[2], "wb").write(data)' \
	  $(REVC_DIR)/final.gds $(DIGEST_FAULT_DIR)/dated.gds
	! cmp -s $(REVC_DIR)/final.gds $(DIGEST_FAULT_DIR)/dated.gds
	$(LAYOUT_DIGEST) check $(LAYOUT_DIGESTS) che_c_gds=$(DIGEST_FAULT_DIR)/dated.gds
