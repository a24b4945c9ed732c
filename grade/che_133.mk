# che_133, the 133 MHz grade: revision C's function laid out again with a
# 7.5 ns main clock, pin for pin with revision C. Read by the Makefile when
# GRADE=che_133, ahead of its defaults.

GRADE_DIR := grade/che_133
BUILD_DIR := build/che_133
DESIGN_JSON := $(GRADE_DIR)/design.json
CONFIG := signoff/che_133.toml
# the period: clk at 7.5 ns, and the bound on crossings and resets with it
FUNC_SDC := constraints/che_133_func.sdc
SHIFT_SDC := constraints/che_133_shift.sdc
# the layout settings that differ from revision A's
GRADE_SETTINGS := $(GRADE_DIR)/settings.tcl
# the RTL: revision C's, with the grade's own files in place of those of the
# same name
GRADE_RTL_DIR := $(BUILD_DIR)/rtl
GRADE_OWN_RTL := $(sort $(wildcard $(GRADE_DIR)/rtl/*.sv))
SYNTH_RTL_FILES := $(call read_files,$(DESIGN_JSON))
