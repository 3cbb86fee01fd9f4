GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis, with SYNTH_* in the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# place and route, one OpenROAD script a stage
PNR = $(LAYPNR) -exit

# equivalence of the placed partition with its RTL
EQUIVALENCE = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tools/equivalence.sh

# simulation
SIMULATE = poppy sim

# the tools this flow calls, and the versions it was run with
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy signoff openroad verilator yosys; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(GATESYN) --version | head -1
	@$(EQCHECK) --version | head -1
