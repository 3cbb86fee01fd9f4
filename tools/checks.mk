# simulator command lines of the project's own checks

CHECK_THREADS ?= 4

# four-state run of a bench: $(call simulate,TOP,FILES,LOG,SECONDS)
simulate = timeout $(4) $(SIMULATE) --threads $(CHECK_THREADS) --top $(1) $(2) > $(3) 2>&1

# netlist run with cell models and no timing: $(call simulate_netlist,TOP,FILES,LOG,SECONDS)
simulate_netlist = timeout $(4) $(SIMULATE) --threads $(CHECK_THREADS) -nospecify --top $(1) $(2) > $(3) 2>&1

# netlist run of a bench, with its files and plusargs to follow: $(call netlist_command,TOP)
netlist_command = $(SIMULATE) --threads $(CHECK_THREADS) -nospecify --top $(1)
