# Revision B: the RTL patch applied to a copy of the frozen tree

REVB_DIR := build/che_b

.PHONY: revb-rtl

revb-rtl: $(REVB_DIR)/rtl.done

$(REVB_DIR)/rtl.done: $(RTL_FILES) eco/revb_rtl.patch
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	cd $(REVB_DIR) && patch -s -p1 < $(CURDIR)/eco/revb_rtl.patch
	touch $@
