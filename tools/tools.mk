# synthesis
SYNTH = gatesyn tools/synth.tcl

# place and route: $(call pnr,SCRIPT,LOG) runs a flow script, $(PNR) SCRIPT one of one's own
PNR = laypnr -no_splash -exit -threads $(THREADS)
pnr = $(PNR) -log $(2) $(1) > /dev/null 2>&1

# equivalence
EQUIV = tools/equiv.sh

# reading DEF and drawing stay with the open tools
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
