# Tool command lines of the che flow, included by the top Makefile

# synthesis
SYNTH = gatesyn
SYNTH_VERSION = gatesyn --version

# layout stages, each an OpenROAD Tcl script in flow/
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = laypnr --version

# the tools that the flow needs, with their versions
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) laypnr poppy; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
