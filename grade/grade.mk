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
