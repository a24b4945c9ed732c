# Tool command lines of the che flow, included by the top Makefile

# synthesis
SYNTH = gatesyn
SYNTH_VERSION = gatesyn --version

# layout stages, each an OpenROAD Tcl script in flow/
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = laypnr --version
