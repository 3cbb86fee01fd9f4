GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis, with SYNTH_* in the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# place and route, one OpenROAD script a stage
PNR = $(LAYPNR) -exit

# equivalence of the placed partition with its RTL
EQUIVALENCE = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tools/equivalence.sh
