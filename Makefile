SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
THREADS ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

include tools/tools.mk

# speed grade: empty for release 1.0 at 1.0625 GHz, 1125 for the 1.125 GHz
# grade, which builds the same RTL with its own period and settings into a
# folder of its own (make route-1125, signoff-1125, handoff-1125)
GRADE ?=
GRADES := 1125
# spared variant: empty for release 1.0, spare for release 1.2's base with
# spare cells at release 1.0's clock, built into a folder of its own
# (make route-spare, eco-metal, signoff-spare, handoff-spare)
VARIANT ?=
TAG := $(or $(GRADE),$(VARIANT))
# release 1.3 (VARIANT=lp): release 1.2's spared build of the clock-gated RTL,
# whose patch make applies to a copy of the sources in build/lp/src
LP := $(filter lp,$(VARIANT))
SOURCES := $(if $(LP),$(BUILD)/src/)
PERIOD_NS := $(if $(GRADE),0.888889,0.941176)
CONFIG_dpd_chain := dpd_chain$(TAG:%=_%)
CONFIG_huila_dpd := huila_dpd$(TAG:%=_%)
FUNC_SDC_dpd_chain := constraints/dpd_chain$(GRADE:%=_%).func.sdc
FUNC_SDC_huila_dpd := constraints/huila_dpd$(GRADE:%=_%).func.sdc
GRADE_SETTINGS_dpd_chain := $(if $(TAG),flow/dpd_chain_$(TAG).tcl,flow/dpd_chain_base.tcl)
GRADE_SETTINGS_huila_dpd := $(if $(TAG),flow/huila_dpd_$(TAG).tcl,flow/huila_dpd_base.tcl)
SWAPS := flow/dpd_chain_$(VARIANT).swaps
GRADE_INPUTS_dpd_chain := flow/dpd_chain.pins $(if $(VARIANT),flow/spares.tcl $(SWAPS)) $(if $(LP),flow/dpd_chain_spare.tcl)
GRADE_INPUTS_huila_dpd := flow/huila_dpd.pins $(if $(VARIANT),flow/spares.tcl) $(if $(LP),flow/huila_dpd_spare.tcl)
SIGNOFF_DIR ?= build/signoff
METAL := $(BUILD)/metal

LEVELS := dpd_chain huila_dpd
STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route eco final
TWO_CORNER_STAGES := cts global_route detail_route eco final

# libraries
LIB_DIR := $(PLATFORM)/lib/NLDM
SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
cell_libs = $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef $(BUILD)/lef/fakeregfile_128x64.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# the register file's M4 supply bars end 24 nm from the signal pins that share
# their tracks, inside the end-of-line keep-out of M4, so no wire can reach those
# pins cleanly. The copy starts and ends the bars where its M4 obstruction does.
$(BUILD)/lef/fakeregfile_128x64.lef: $(PLATFORM)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	awk '/^  PIN (VDD|VSS)$$/ {supply = 1} /^  END (VDD|VSS)$$/ {supply = 0} \
		supply && $$1 == "RECT" {$$2 = "0.100"; $$4 = "8.260"; $$0 = "      " $$0} {print}' $< > $@

# sources from the design description, SRAM models left to their Liberty views
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(f for f in d["files"] if not f.startswith("macros/")))' designs/$(1).json))
RTL_FILES_dpd_chain := $(call design_files,dpd_chain)
RTL_FILES_huila_dpd := $(call design_files,huila_dpd)
RTL_dpd_chain ?= $(addprefix $(SOURCES),$(RTL_FILES_dpd_chain))
RTL_huila_dpd ?= $(addprefix $(SOURCES),$(RTL_FILES_huila_dpd))

# the partition is a hardened block at the top
BLOCK_LIB := $(BUILD)/dpd_chain/abstract/dpd_chain.lib
BLOCK_LEF := $(BUILD)/dpd_chain/abstract/dpd_chain.lef
LIBS_dpd_chain := $(call cell_libs,SS) $(SRAM_LIBS)
LIBS_huila_dpd := $(call cell_libs,SS) $(BLOCK_LIB)
FAST_LIBS_dpd_chain := $(call cell_libs,FF) $(SRAM_LIBS)
FAST_LIBS_huila_dpd := $(call cell_libs,FF) $(BUILD)/dpd_chain/abstract/dpd_chain_FF.lib
LEFS_dpd_chain := $(SRAM_LEFS)
LEFS_huila_dpd := $(BLOCK_LEF)
BLACKBOX_huila_dpd := dpd_chain
CONSTRAINTS_dpd_chain := constraints/asap7.sdc constraints/dpd_chain.ports.sdc
CONSTRAINTS_huila_dpd := constraints/asap7.sdc constraints/huila_dpd.ports.sdc

# a stamp holds the hashes of its inputs and is rewritten only when they
# change, so a stage runs again on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all flow check-flow
all: flow
flow: $(foreach level,$(LEVELS),detail_place-$(level))

# what each landing runs on the flow
check-flow: place-dpd_chain flow-stops equivalence-dpd_chain early-dpd_chain early-huila_dpd \
	floorplan-check-dpd_chain floorplan-check-huila_dpd floorplan-check-fails

# synthesis
define synth_rules
$(BUILD)/$(1)/synth.sum: $$(RTL_$(1)) tools/synth.tcl $(FUNC_SDC_$(1)) $$(CONSTRAINTS_$(1)) $$(LIBS_$(1)) FORCE
	$$(call stamp,$(1) $$(DONT_USE) $$(BLACKBOX_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "$(1): synthesis"
	@mkdir -p $$(@D)
	@SYNTH_TOP=$(1) SYNTH_RESULTS=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$$(LIBS_$(1))" SYNTH_DONT_USE="$$(DONT_USE)" SYNTH_INCLUDE="$(SOURCES)rtl" \
	SYNTH_BLACKBOX="$$(BLACKBOX_$(1))" SYNTH_FILES="$$(RTL_$(1))" \
	SYNTH_SDC=$(FUNC_SDC_$(1)) \
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages, each from the database of the one before
PNR_ENV = LEVEL=$(1) TOP=$(1) RESULTS=$(BUILD)/$(1) THREADS=$(THREADS) \
	NETLIST=$(BUILD)/$(1)/synth.v SDC=$(if $(SDC_$(1)),$(SDC_$(1)),$(FUNC_SDC_$(1))) \
	SLOW_LIBS="$(LIBS_$(1))" MACRO_LEFS="$(LEFS_$(1))" DONT_USE="$(DONT_USE)" EXTRA_SETTINGS="$(strip $(EXTRA_SETTINGS) $(GRADE_SETTINGS_$(1)))" \
	FAST_LIBS="$(if $(filter $(2),$(TWO_CORNER_STAGES)),$(FAST_LIBS_$(1)))"

define stage_rules
$(BUILD)/$(1)/$(2).sum: $(3) flow/$(2).tcl flow/common.tcl flow/$(1).tcl \
		$(if $(SDC_$(1)),$(SDC_$(1)),$(FUNC_SDC_$(1))) $$(CONSTRAINTS_$(1)) \
		$$(LIBS_$(1)) $$(LEFS_$(1)) $(if $(filter $(2),$(TWO_CORNER_STAGES)),$$(FAST_LIBS_$(1))) $(EXTRA_SETTINGS) $(GRADE_SETTINGS_$(1)) $(GRADE_INPUTS_$(1)) FORCE
	$$(call stamp,$(1) $(2) $(THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "$(1): $(2)"
	@$(call PNR_ENV,$(1),$(2)) $$(PNR) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { grep -E 'Error|ERROR' $(BUILD)/$(1)/$(2).log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/$(2).rpt

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth.v)))
$(foreach level,$(LEVELS),$(foreach pair,pdn:floorplan scan_swap:pdn global_place:scan_swap scan_stitch:global_place detail_place:scan_stitch \
	cts:detail_place global_route:cts detail_route:global_route eco:detail_route final:eco,\
	$(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(BUILD)/$(level)/$(word 2,$(subst :, ,$(pair))).odb))))

.PHONY: place-dpd_chain place-huila_dpd
place-dpd_chain: detail_place-dpd_chain
place-huila_dpd: detail_place-huila_dpd

# stream from the final DEF with the kit's cells as instances. SRAMs have no
# GDS and stay empty cells, which sign-off reads as black boxes.
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_dpd_chain :=
GDS_huila_dpd := $(BUILD)/dpd_chain/final.gds
EMPTY_dpd_chain := fake.*
EMPTY_huila_dpd := fake.*
KLAYOUT ?= klayout

define stream_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(GDS_$(1))
	@echo "$(1): stream"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD)/$(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $$(LEFS_$(1)) \
		--reference-dir $(BUILD)/$(1) > $(BUILD)/$(1)/stream.log
	@GDS_ALLOW_EMPTY='$(EMPTY_$(1))' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
		-rd in_files="$(CELL_GDS) $(GDS_$(1))" -rd seal_file= -rd out_file=$$@ \
		-rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call stream_rules,$(level))))

# layout pictures for the documents, drawn from the streams with KLayout's Python modules
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PICTURE_SPARES := $(if $(VARIANT),--highlight 'spare*' '#00A5E0') $(if $(LP),--highlight '*_gate.u_icg' '#F03C14')
PICTURE_dpd_chain := --lefs $(SRAM_LEFS) --straps M5 M6 --routing M5 M6 $(PICTURE_SPARES)
PICTURE_huila_dpd := --lefs $(SRAM_LEFS) --straps M7 M8 M9 --routing M5 M6 M7 M8 M9 --width 1500 $(PICTURE_SPARES)
define picture_rules
.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(1)/final.gds
	$(KLAYOUT_PYTHON) flow/picture.py $(BUILD)/$(1)/final.gds doc/layout_$(CONFIG_$(1)).png --tech $(BUILD)/$(1)/klayout.lyt $$(PICTURE_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# supply feed points of both sign-off configurations, from the routed layouts:
# micro-bumps at the top, and the top's M7 straps over the partition
BUMP_PITCH := 30
.PHONY: power-sources
power-sources: $(BUILD)/dpd_chain/final.odb $(BUILD)/huila_dpd/final.odb
	$(PYTHON) flow/power_sources.py partition --top-def $(BUILD)/huila_dpd/final.def \
		--partition-def $(BUILD)/dpd_chain/final.def --instance u_chain4 --config signoff/$(CONFIG_dpd_chain).common.toml
	$(PYTHON) flow/power_sources.py top --top-def $(BUILD)/huila_dpd/final.def --pitch $(BUMP_PITCH) \
		--config signoff/$(CONFIG_huila_dpd).common.toml

# partition views for the top, one session a corner
CORNERS := SS TT FF
$(BUILD)/dpd_chain/abstract.sum: $(BUILD)/dpd_chain/final.odb flow/abstract.tcl flow/common.tcl flow/dpd_chain.tcl \
		$(FUNC_SDC_dpd_chain) $(CONSTRAINTS_dpd_chain) $(GRADE_SETTINGS_dpd_chain) FORCE
	$(call stamp,abstract $(CORNERS))

$(BLOCK_LEF) $(BLOCK_LIB) $(foreach corner,$(CORNERS),$(BUILD)/dpd_chain/abstract/dpd_chain_$(corner).lib) &: $(BUILD)/dpd_chain/abstract.sum
	@echo "dpd_chain: abstract"
	@mkdir -p $(BUILD)/dpd_chain/abstract
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(call cell_libs,SS)";; TT) libs="$(call cell_libs,TT)";; FF) libs="$(call cell_libs,FF)";; esac; \
		$(call PNR_ENV,dpd_chain) SLOW_LIBS="$$libs $(SRAM_LIBS)" CORNER=$$corner \
		$(PNR) flow/abstract.tcl > $(BUILD)/dpd_chain/abstract/$$corner.log 2>&1 || { tail -20 $(BUILD)/dpd_chain/abstract/$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/dpd_chain/abstract/dpd_chain_SS.lib $(BLOCK_LIB)

.PHONY: abstract-dpd_chain
abstract-dpd_chain: $(BLOCK_LIB) $(BLOCK_LEF)

# equivalence of the placed partition with the RTL
$(BUILD)/dpd_chain/equivalence.sum: $(BUILD)/dpd_chain/detail_place.odb $(RTL_dpd_chain) $(LIBS_dpd_chain) tools/equivalence.sh FORCE
	$(call stamp,equivalence $(THREADS))

$(BUILD)/dpd_chain/equivalence.pass: $(BUILD)/dpd_chain/equivalence.sum
	@echo "dpd_chain: equivalence"
	@$(EQUIVALENCE) dpd_chain $(BUILD)/dpd_chain "$(RTL_dpd_chain)" "$(LIBS_dpd_chain)" $(THREADS)
	@touch $@

.PHONY: equivalence-dpd_chain
equivalence-dpd_chain: $(BUILD)/dpd_chain/equivalence.pass

# sign-off's early run on the placed layout
.PHONY: $(foreach level,$(LEVELS),early-$(level))
$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/detail_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/detail_place.def

# floorplan and scan targets on the placed layout
.PHONY: $(foreach level,$(LEVELS),floorplan-check-$(level)) floorplan-check-fails
$(foreach level,$(LEVELS),floorplan-check-$(level)): floorplan-check-%: $(BUILD)/%/detail_place.odb
	@LEVEL=$* DEF=$(BUILD)/$*/detail_place.def LEFS="$(LEFS_$*)" $(OPENROAD) -exit -no_init checks/floorplan_check.tcl

# the check must reject a placed partition with a turned macro and a broken chain
floorplan-check-fails: $(BUILD)/dpd_chain/detail_place.odb
	mkdir -p $(BUILD)/cases
	LEVEL=dpd_chain DEF=$(BUILD)/dpd_chain/detail_place.def OUT=$(BUILD)/cases/floorplan_bad.def LEFS="$(LEFS_dpd_chain)" \
		$(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl
	if LEVEL=dpd_chain DEF=$(BUILD)/cases/floorplan_bad.def LEFS="$(LEFS_dpd_chain)" \
		$(OPENROAD) -exit -no_init checks/floorplan_check.tcl > $(BUILD)/cases/floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/cases/floorplan_bad.log

# the flow must stop on each of these partition inputs.
CASES := unmatched_constraint:floorplan unconstrained_endpoint:floorplan illegal_macro:floorplan open_supply:pdn
.PHONY: flow-stops
flow-stops: $(BUILD)/dpd_chain/synth.v
	for entry in $(CASES); do \
		case=$${entry%%:*}; stage=$${entry##*:}; dir=$(BUILD)/cases/$$case; mkdir -p $$dir; \
		sdc=constraints/dpd_chain.func.sdc; settings=; \
		[ -f tests/cases/$$case.sdc ] && sdc=tests/cases/$$case.sdc; \
		[ -f tests/cases/$$case.tcl ] && settings=tests/cases/$$case.tcl; \
		cp $(BUILD)/dpd_chain/synth.v $$dir/synth.v; \
		[ $$stage = pdn ] && { LEVEL=dpd_chain TOP=dpd_chain RESULTS=$$dir THREADS=$(THREADS) NETLIST=$$dir/synth.v SDC=constraints/dpd_chain.func.sdc \
			SLOW_LIBS="$(LIBS_dpd_chain)" MACRO_LEFS="$(LEFS_dpd_chain)" DONT_USE="$(DONT_USE)" EXTRA_SETTINGS= $(PNR) flow/floorplan.tcl > $$dir/floorplan.log 2>&1; }; \
		if LEVEL=dpd_chain TOP=dpd_chain RESULTS=$$dir THREADS=$(THREADS) NETLIST=$$dir/synth.v SDC=$$sdc \
			SLOW_LIBS="$(LIBS_dpd_chain)" MACRO_LEFS="$(LEFS_dpd_chain)" DONT_USE="$(DONT_USE)" EXTRA_SETTINGS=$$settings \
			$(PNR) flow/$$stage.tcl > $$dir/$$stage.log 2>&1; then \
			echo "$$case: the flow did not stop"; exit 1; fi; \
		echo "$$case: $$(grep -m1 -E '^Error' $$dir/$$stage.log)"; \
	done

# the partition cell count at each tap count
.PHONY: tap-counts
tap-counts:
	for taps in 1 2; do \
		dir=$(BUILD)/taps$$taps; mkdir -p $$dir/rtl; \
		sed -E "s/(NUM_TAPS *= *)[0-9]+/\1$$taps/" rtl/dpd_pkg.sv > $$dir/rtl/dpd_pkg.sv; \
		SYNTH_TOP=dpd_chain SYNTH_RESULTS=$$dir SYNTH_THREADS=$(THREADS) \
		SYNTH_LIBS="$(LIBS_dpd_chain)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDE="rtl" SYNTH_BLACKBOX= \
		SYNTH_FILES="$$dir/rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(RTL_dpd_chain))" \
		SYNTH_SDC=constraints/dpd_chain.func.sdc $(SYNTHESIZE) > $$dir/synth.log 2>&1; \
		echo "NUM_TAPS=$$taps $$(grep -E '^cells' $$dir/synth.log)"; \
	done

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/cases $(BUILD)/taps1 $(BUILD)/taps2

# sign-off's function checks at each level
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: $(foreach level,$(LEVELS),bench-$(level))
$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-bench/$*

# what CI runs on every landing: each step in turn, then a count
CI_STEPS := tools-check bench-dpd_chain bench-huila_dpd check-flow check-flow-spare check-own-fast check-flow-lp check-switch
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -40 $(BUILD)/ci/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the project's own checks, beside sign-off
include tools/checks.mk
CHECKS_DIR ?= $(BUILD)/checks
SRAM_MODELS := $(foreach m,$(SRAMS),macros/$(m).sv)
CELL_MODEL_ICG := tb/models/ICGx1_ASAP7_75t_R.sv

# no control output unknown after a minimum reset, from power-up in the receive slot
.PHONY: check-reset_x $(foreach level,$(LEVELS),check-reset_x-$(level)) check-reset_x-fails
check-reset_x: $(foreach level,$(LEVELS),check-reset_x-$(level))
$(foreach level,$(LEVELS),check-reset_x-$(level)): check-reset_x-%:
	@mkdir -p $(CHECKS_DIR)/reset
	@status=0; $(call simulate,$*_reset_tb,$(CELL_MODEL_ICG) $(SRAM_MODELS) $(RTL_$*) tb/$*_reset_tb.sv,$(CHECKS_DIR)/reset/$*.log,300) || status=$$?; \
	$(PYTHON) checks/verdict.py reset_x_$* $(CHECKS_DIR)/reset/$*.log $$status

# a lost reset at each level must fail it
RESET_SOURCES ?= $(SOURCES)
RESET_CASES = switch_without_reset:$(RESET_SOURCES)rtl/dpd_switch.sv:dpd_chain ahb_ready_without_reset:$(RESET_SOURCES)rtl/top_ahb.sv:huila_dpd
check-reset_x-fails:
	@for entry in $(RESET_CASES); do \
		IFS=: read -r case source level <<< "$$entry"; \
		dir=$(CHECKS_DIR)/cases/$$case; mkdir -p $$dir; \
		sed -f tests/cases/$$case.sed $$source > $$dir/$$(basename $$source); \
		cmp -s $$source $$dir/$$(basename $$source) && { echo "FAIL reset_x-fails: $$case changed nothing"; exit 1; }; \
		files="$(RTL_dpd_chain)"; [ $$level = huila_dpd ] && files="$(RTL_huila_dpd)"; \
		if $(MAKE) --no-print-directory check-reset_x-$$level RTL_$$level="$${files/$$source/$$dir/$$(basename $$source)}" CHECKS_DIR=$$dir; then \
			echo "FAIL reset_x-fails: $$case passed"; exit 1; fi; \
		echo "PASS reset_x-fails: $$case rejected"; \
	done

# release 1.3 (VARIANT=lp BUILD=build/lp): each clock gate of the partition passes
# an edge exactly in the cycles in which its SRAM is enabled or its registers load
GATING_MODEL ?= $(SOURCES)model/dpd_model_pkg.sv
GATING_BENCH = $(GATING_MODEL) tb/dpd_chain_gating_tb.sv
.PHONY: check-gated_clocks check-gated_clocks-fails
check-gated_clocks: $(RTL_dpd_chain)
	@test -n "$(LP)" || { echo "FAIL gated_clocks: needs VARIANT=lp BUILD=build/lp"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/gated_clocks
	@status=0; $(call simulate,dpd_chain_gating_tb,$(CELL_MODEL_ICG) $(SRAM_MODELS) $(RTL_dpd_chain) $(GATING_BENCH),$(CHECKS_DIR)/gated_clocks/dpd_chain.log,300) || status=$$?; \
	$(PYTHON) checks/verdict.py gated_clocks $(CHECKS_DIR)/gated_clocks/dpd_chain.log $$status

# an SRAM gate stuck on and a register gate stuck off must fail it
GATING_CASES = memory_gate_always_on:$(RESET_SOURCES)rtl/dpd_switch.sv register_gate_always_off:$(RESET_SOURCES)rtl/dpd_regs.sv
check-gated_clocks-fails: $(RTL_dpd_chain)
	@for entry in $(GATING_CASES); do \
		IFS=: read -r case source <<< "$$entry"; \
		dir=$(CHECKS_DIR)/cases/$$case; mkdir -p $$dir; \
		sed -f tests/cases/$$case.sed $$source > $$dir/$$(basename $$source); \
		cmp -s $$source $$dir/$$(basename $$source) && { echo "FAIL gated_clocks-fails: $$case changed nothing"; exit 1; }; \
		files="$(RTL_dpd_chain)"; \
		if $(MAKE) --no-print-directory check-gated_clocks RTL_dpd_chain="$${files/$$source/$$dir/$$(basename $$source)}" CHECKS_DIR=$$dir; then \
			echo "FAIL gated_clocks-fails: $$case passed"; exit 1; fi; \
		echo "PASS gated_clocks-fails: $$case rejected"; \
	done

# a set store write whose steps meet the start cycle of a beam switch reads
# back as written (VARIANT=lp BUILD=build/lp runs it on the clock-gated sources)
SWITCH_START_MODEL ?= $(SOURCES)model/dpd_model_pkg.sv
SWITCH_START_BENCH = $(SWITCH_START_MODEL) tb/dpd_chain_switch_start_tb.sv
SWITCH_START_LOG = $(CHECKS_DIR)/switch_start/$(CONFIG_dpd_chain).log
.PHONY: check-switch_start check-switch_start-fails
check-switch_start: $(RTL_dpd_chain)
	@mkdir -p $(CHECKS_DIR)/switch_start
	@status=0; $(call simulate,dpd_chain_switch_start_tb,$(CELL_MODEL_ICG) $(SRAM_MODELS) $(RTL_dpd_chain) $(SWITCH_START_BENCH),$(SWITCH_START_LOG),300) || status=$$?; \
	$(PYTHON) checks/verdict.py switch_start $(SWITCH_START_LOG) $$status

# a stall that lets the host write in the start cycle must fail it with the write lost
check-switch_start-fails: $(RTL_dpd_chain)
	@dir=$(CHECKS_DIR)/cases/set_access_in_start_cycle; mkdir -p $$dir; \
	source=$(RESET_SOURCES)rtl/dpd_regs.sv; files="$(RTL_dpd_chain)"; \
	sed -f tests/cases/set_access_in_start_cycle.sed $$source > $$dir/dpd_regs.sv; \
	cmp -s $$source $$dir/dpd_regs.sv && { echo "FAIL switch_start-fails: set_access_in_start_cycle changed nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-switch_start RTL_dpd_chain="$${files/$$source/$$dir/dpd_regs.sv}" CHECKS_DIR=$$dir; then \
		echo "FAIL switch_start-fails: set_access_in_start_cycle passed"; exit 1; fi; \
	grep -qE '^FAIL switch_start: .* written [0-9a-f]+, read [0-9a-f]+$$' $$dir/switch_start/$(CONFIG_dpd_chain).log \
		|| { echo "FAIL switch_start-fails: set_access_in_start_cycle failed without a lost write, see $$dir/switch_start"; exit 1; }; \
	echo "PASS switch_start-fails: set_access_in_start_cycle rejected"

# scan shift through every chain of the stitched netlists, the routed one where it exists
CELL_MODEL_LIBS := $(call cell_libs,TT)
# the layouts that the own checks judge: the build's own, or the metal revision's (LAYOUT=$(METAL))
LAYOUT ?= $(BUILD)
layout_netlist = $(firstword $(wildcard $(LAYOUT)/$(1)/final.v) $(LAYOUT)/$(1)/detail_place.v)
SCAN_NETLIST_dpd_chain ?= $(call layout_netlist,dpd_chain)
SCAN_NETLIST_huila_dpd ?= $(call layout_netlist,huila_dpd)
SCAN_CLOCKS_dpd_chain := dpd_clk
SCAN_CLOCKS_huila_dpd := dpd_clk hclk
SCAN_BLOCK_huila_dpd = --block-netlist $(CHECKS_DIR)/scan/huila_dpd/block.v --block-report $(CHECKS_DIR)/scan/huila_dpd/block.rpt --block-ports 16

.PHONY: check-scan_shift $(foreach level,$(LEVELS),check-scan_shift-$(level)) check-scan_shift-fails
check-scan_shift: $(foreach level,$(LEVELS),check-scan_shift-$(level))
$(foreach level,$(LEVELS),check-scan_shift-$(level)): check-scan_shift-%:
	@dir=$(CHECKS_DIR)/scan/$*; mkdir -p $$dir; \
	cp $(SCAN_NETLIST_$*) $$dir/netlist.v && cp $(BUILD)/$*/scan_chains.rpt $$dir/chains.rpt \
		|| { echo "FAIL scan_shift_$*: no stitched netlist or chain report"; exit 1; }; \
	block=; \
	if [ $* = huila_dpd ]; then \
		cp $(SCAN_NETLIST_dpd_chain) $$dir/block.v && cp $(BUILD)/dpd_chain/scan_chains.rpt $$dir/block.rpt \
			|| { echo "FAIL scan_shift_$*: no partition netlist or chain report"; exit 1; }; \
		block=$$dir/block.v; \
	fi; \
	$(PYTHON) checks/cell_models.py $(foreach lib,$(CELL_MODEL_LIBS),--lib $(lib)) --netlist $$dir/netlist.v $${block:+--netlist $$block} \
		--own ICGx1_ASAP7_75t_R --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' --output $$dir/cells.v; \
	$(PYTHON) checks/scan_bench.py --name scan_shift_$* --label $(SCAN_NETLIST_$*) --netlist $$dir/netlist.v --report $$dir/chains.rpt \
		$(SCAN_BLOCK_$*) $(foreach clock,$(SCAN_CLOCKS_$*),--clock $(clock)) --output $$dir/bench.sv; \
	status=0; $(call simulate_netlist,scan_shift_tb,$$dir/cells.v $(CELL_MODEL_ICG) $(SRAM_MODELS) $$block $$dir/netlist.v $$dir/bench.sv,$$dir/sim.log,600) || status=$$?; \
	$(PYTHON) checks/verdict.py scan_shift_$* $$dir/sim.log $$status

# a partition whose root clock gate ignores scan_en must fail it
check-scan_shift-fails:
	@dir=$(CHECKS_DIR)/cases/gate_without_test_enable; mkdir -p $$dir; \
	sed -f tests/cases/gate_without_test_enable.sed $(SCAN_NETLIST_dpd_chain) > $$dir/netlist.v; \
	cmp -s $(SCAN_NETLIST_dpd_chain) $$dir/netlist.v && { echo "FAIL scan_shift-fails: the case changed nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-scan_shift-dpd_chain SCAN_NETLIST_dpd_chain=$$dir/netlist.v CHECKS_DIR=$$dir; then \
		echo "FAIL scan_shift-fails: gate_without_test_enable passed"; exit 1; fi; \
	echo "PASS scan_shift-fails: gate_without_test_enable rejected"

# share of SLVT cells at each level and over the whole design
SLVT_LIMIT_PCT := 35
VT_NETLIST_dpd_chain ?= $(call layout_netlist,dpd_chain)
VT_NETLIST_huila_dpd ?= $(call layout_netlist,huila_dpd)

.PHONY: check-slvt_share check-slvt_share-fails
check-slvt_share:
	@$(PYTHON) checks/vt_share.py --netlist dpd_chain=$(VT_NETLIST_dpd_chain) --netlist huila_dpd=$(VT_NETLIST_huila_dpd) \
		--copies dpd_chain=8 --limit $(SLVT_LIMIT_PCT)

# a partition turned to SLVT throughout must fail it
check-slvt_share-fails:
	@dir=$(CHECKS_DIR)/cases/all_slvt; mkdir -p $$dir; \
	sed -f tests/cases/all_slvt.sed $(VT_NETLIST_dpd_chain) > $$dir/netlist.v; \
	if $(MAKE) --no-print-directory check-slvt_share VT_NETLIST_dpd_chain=$$dir/netlist.v; then \
		echo "FAIL slvt_share-fails: all_slvt passed"; exit 1; fi; \
	echo "PASS slvt_share-fails: all_slvt rejected"

# floorplan, channels and utilization on the latest layout of each level, without rebuilding it
layout_def = $(firstword $(wildcard $(LAYOUT)/$(1)/final.def) $(LAYOUT)/$(1)/detail_place.def)
FLOORPLAN_DEF_dpd_chain ?= $(call layout_def,dpd_chain)
FLOORPLAN_DEF_huila_dpd ?= $(call layout_def,huila_dpd)

.PHONY: check-floorplan $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-fails
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@test -f $(FLOORPLAN_DEF_$*) || { echo "FAIL floorplan_$*: no layout $(FLOORPLAN_DEF_$*)"; exit 1; }
	@status=0; LEVEL=$* DEF=$(FLOORPLAN_DEF_$*) LEFS="$(LEFS_$*)" timeout 600 $(OPENROAD) -exit -no_init checks/floorplan_check.tcl \
		> $(CHECKS_DIR)/floorplan/$*.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE) ' $(CHECKS_DIR)/floorplan/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^floorplan check: all passed' $(CHECKS_DIR)/floorplan/$*.log; then \
		echo "FAIL floorplan_$*: $(FLOORPLAN_DEF_$*), see $(CHECKS_DIR)/floorplan/$*.log"; exit 1; fi; \
	echo "PASS floorplan_$*: $(FLOORPLAN_DEF_$*)"

# a partition moved 4 um along its row must fail it
check-floorplan-fails:
	@dir=$(CHECKS_DIR)/cases/wide_channel; mkdir -p $$dir; \
	LEFS="$(LEFS_huila_dpd)" DEF=$(FLOORPLAN_DEF_huila_dpd) OUT=$$dir/layout.def \
		timeout 600 $(OPENROAD) -exit -no_init tests/cases/wide_channel.tcl > $$dir/case.log 2>&1 \
		|| { echo "FAIL floorplan-fails: could not make the case, see $$dir/case.log"; exit 1; }; \
	if $(MAKE) --no-print-directory check-floorplan-huila_dpd FLOORPLAN_DEF_huila_dpd=$$dir/layout.def CHECKS_DIR=$$dir; then \
		echo "FAIL floorplan-fails: wide_channel passed"; exit 1; fi; \
	echo "PASS floorplan-fails: wide_channel rejected"

# a functional scan flop left off the chains beside a spare flop must fail it
.PHONY: check-floorplan-spare-fails
check-floorplan-spare-fails:
	@dir=$(CHECKS_DIR)/cases/loose_flop; mkdir -p $$dir; \
	LEFS="$(LEFS_dpd_chain)" DEF=$(FLOORPLAN_DEF_dpd_chain) OUT=$$dir/layout.def \
		timeout 600 $(OPENROAD) -exit -no_init tests/cases/loose_flop.tcl > $$dir/case.log 2>&1 \
		|| { echo "FAIL floorplan-spare-fails: could not make the case, see $$dir/case.log"; exit 1; }; \
	if $(MAKE) --no-print-directory check-floorplan-dpd_chain FLOORPLAN_DEF_dpd_chain=$$dir/layout.def CHECKS_DIR=$$dir; then \
		echo "FAIL floorplan-spare-fails: loose_flop passed"; exit 1; fi; \
	grep -qE '^FAIL scan_chains: (.*; )?1 scan flops on no chain' $$dir/floorplan/dpd_chain.log \
		|| { echo "FAIL floorplan-spare-fails: loose_flop failed for another reason, see $$dir/floorplan/dpd_chain.log"; exit 1; }; \
	echo "PASS floorplan-spare-fails: loose_flop rejected"

# parasitics of a routed level, extracted here when the flow writes none
$(CHECKS_DIR)/parasitics/%.spef: $(LAYOUT)/%/final.def checks/extract.tcl
	@mkdir -p $(@D)
	@LEFS="$(LEFS_$*)" DEF=$< SPEF=$@ timeout 1200 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/extract.tcl > $(@D)/$*.log 2>&1 \
		|| { rm -f $@; echo "FAIL parasitics_$*: extraction failed, see $(@D)/$*.log"; exit 1; }
level_spef = $(if $(filter %/final.v,$(call layout_netlist,$(1))),$(CHECKS_DIR)/parasitics/$(1).spef)

# idle standard-cell power against full load, both from the top testbench on the netlists of both levels
STA ?= sta
IDLE_LIMIT_PCT := 15
POWER_LOAD_CYCLES := 1000
POWER_PERIOD_NS := $(PERIOD_NS)
POWER_LIBS := $(call cell_libs,TT) $(SRAM_LIBS)
POWER_BENCH := rtl/dpd_pkg.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/huila_dpd.json"))["bench"]["files"]))') tb/huila_dpd_power_tb.sv
POWER_SPEFS = $(if $(call level_spef,huila_dpd),=$(call level_spef,huila_dpd)) \
	$(if $(call level_spef,dpd_chain),$(foreach chain,0 1 2 3 4 5 6 7,u_chain$(chain)=$(call level_spef,dpd_chain)))
POWER_BLOCK_NETLIST ?= $(call layout_netlist,dpd_chain)
POWER_TOP_NETLIST ?= $(call layout_netlist,huila_dpd)
POWER_LABEL = $(POWER_BLOCK_NETLIST) and $(POWER_TOP_NETLIST) at TT, \
	$(if $(strip $(POWER_SPEFS)),parasitics of $(sort $(notdir $(basename $(POWER_SPEFS)))),no parasitics)

.PHONY: check-idle_power check-idle_power-fails
check-idle_power: $(call level_spef,dpd_chain) $(call level_spef,huila_dpd)
	@dir=$(CHECKS_DIR)/power; mkdir -p $$dir; \
	cp $(POWER_BLOCK_NETLIST) $$dir/block.v && cp $(POWER_TOP_NETLIST) $$dir/top.v \
		|| { echo "FAIL idle_power: no layout netlist"; exit 1; }; \
	$(PYTHON) checks/cell_models.py $(foreach lib,$(CELL_MODEL_LIBS),--lib $(lib)) --netlist $$dir/block.v --netlist $$dir/top.v \
		--own ICGx1_ASAP7_75t_R --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' --output $$dir/cells.v; \
	$(PYTHON) checks/idle_power.py --simulate "$(call netlist_command,huila_dpd_power_tb)" \
		--sta "timeout 3600 $(STA) -no_init -exit -threads 2" \
		--files $$dir/cells.v $(CELL_MODEL_ICG) $(SRAM_MODELS) $$dir/block.v $$dir/top.v $(POWER_BENCH) \
		--lib $(POWER_LIBS) --netlist $$dir/block.v $$dir/top.v --spef $(POWER_SPEFS) \
		--top huila_dpd --sdc $(FUNC_SDC_huila_dpd) --scope huila_dpd_power_tb/bench/dut \
		--period-ns $(POWER_PERIOD_NS) --load-cycles $(POWER_LOAD_CYCLES) --limit $(IDLE_LIMIT_PCT) \
		--label "$(POWER_LABEL)" --work $$dir

# a partition whose root clock gate never closes must fail it
check-idle_power-fails:
	@dir=$(CHECKS_DIR)/cases/gate_always_on; mkdir -p $$dir; \
	sed -f tests/cases/gate_always_on.sed $(call layout_netlist,dpd_chain) > $$dir/block.v; \
	cmp -s $(call layout_netlist,dpd_chain) $$dir/block.v && { echo "FAIL idle_power-fails: the case changed nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-idle_power POWER_BLOCK_NETLIST=$$dir/block.v POWER_LOAD_CYCLES=300 CHECKS_DIR=$$dir; then \
		echo "FAIL idle_power-fails: gate_always_on passed"; exit 1; fi; \
	echo "PASS idle_power-fails: gate_always_on rejected"

# static drop of the partition and the top together, per rail, from their sign-off reports
IR_LIMIT_PCT := 3
IR_REPORT_dpd_chain ?= $(SIGNOFF_DIR)/$(CONFIG_dpd_chain)/report.json
IR_REPORT_huila_dpd ?= $(SIGNOFF_DIR)/$(CONFIG_huila_dpd)/report.json

.PHONY: check-ir_split check-ir_split-fails
check-ir_split:
	@$(PYTHON) checks/ir_split.py --partition $(IR_REPORT_dpd_chain) --top $(IR_REPORT_huila_dpd) --limit $(IR_LIMIT_PCT)

# reports whose drops add up to 3.2% on VDD must fail it
check-ir_split-fails:
	@if $(MAKE) --no-print-directory check-ir_split IR_REPORT_dpd_chain=tests/cases/ir_over_budget_partition.json \
		IR_REPORT_huila_dpd=tests/cases/ir_over_budget_top.json; then \
		echo "FAIL ir_split-fails: ir_over_budget passed"; exit 1; fi; \
	echo "PASS ir_split-fails: ir_over_budget rejected"

# flat timing of the routed top with every partition copy, and the clock at the partitions' port registers
FLAT_NETLIST_dpd_chain ?= $(LAYOUT)/dpd_chain/final.v
FLAT_NETLIST_huila_dpd ?= $(LAYOUT)/huila_dpd/final.v
FLAT_SPEF_dpd_chain ?= $(if $(wildcard $(LAYOUT)/dpd_chain/final.def),$(CHECKS_DIR)/parasitics/dpd_chain.spef)
FLAT_SPEF_huila_dpd ?= $(if $(wildcard $(LAYOUT)/huila_dpd/final.def),$(CHECKS_DIR)/parasitics/huila_dpd.spef)
FLAT_FUNC_SDC ?= $(FUNC_SDC_huila_dpd)
FLAT_SESSIONS ?=
PORT_SKEW_LIMIT_PS := 30

.PHONY: check-flat_timing check-flat_timing-fails
check-flat_timing: $(FLAT_SPEF_dpd_chain) $(FLAT_SPEF_huila_dpd)
	@dir=$(CHECKS_DIR)/flat; mkdir -p $$dir; \
	cp $(FLAT_NETLIST_dpd_chain) $$dir/block.v && cp $(FLAT_NETLIST_huila_dpd) $$dir/top.v \
		|| { echo "FAIL flat_timing: no routed netlist of both levels"; exit 1; }; \
	$(PYTHON) checks/port_registers.py --netlist $$dir/block.v --output $$dir/port_registers.txt; \
	$(PYTHON) checks/flat_timing.py --sta "$(STA) -no_init -exit -threads 2" --netlist $$dir/block.v $$dir/top.v \
		--spef $(if $(FLAT_SPEF_huila_dpd),=$(FLAT_SPEF_huila_dpd)) $(if $(FLAT_SPEF_dpd_chain),$(foreach chain,0 1 2 3 4 5 6 7,u_chain$(chain)=$(FLAT_SPEF_dpd_chain))) \
		--slow-libs "$(call cell_libs,SS) $(SRAM_LIBS)" --fast-libs "$(call cell_libs,FF) $(SRAM_LIBS)" \
		--func-sdc $(FLAT_FUNC_SDC) --shift-sdc constraints/huila_dpd.shift.sdc --top huila_dpd --block dpd_chain \
		--port-registers $$dir/port_registers.txt --skew-limit-ps $(PORT_SKEW_LIMIT_PS) $(if $(FLAT_SESSIONS),--sessions $(FLAT_SESSIONS)) \
		--label "$(FLAT_NETLIST_dpd_chain) and $(FLAT_NETLIST_huila_dpd), $(if $(FLAT_SPEF_huila_dpd),,no top parasitics, )$(if $(FLAT_SPEF_dpd_chain),,no partition parasitics, )5% OCV" \
		--work $$dir

# two nanoseconds of clock uncertainty must fail it
check-flat_timing-fails:
	@if $(MAKE) --no-print-directory check-flat_timing FLAT_FUNC_SDC=tests/cases/flat_uncertainty.sdc FLAT_SESSIONS=func:SS \
		CHECKS_DIR=$(CHECKS_DIR)/cases/flat_uncertainty; then \
		echo "FAIL flat_timing-fails: flat_uncertainty passed"; exit 1; fi; \
	echo "PASS flat_timing-fails: flat_uncertainty rejected"

# the top's ECO layout against the base top's: outline, pins, placement and clock nets.
# It stands in for sign-off's frozen check, which refuses a start equal to the final layout.
FROZEN_BASE ?= $(BUILD)/huila_dpd/final.def
FROZEN_BUILT := $(if $(VARIANT),$(METAL),$(BUILD)/eco)/huila_dpd/final.odb
FROZEN_REVISION ?= $(FROZEN_BUILT:.odb=.def)
FROZEN_CASE := moved_clock_buffer$(VARIANT:%=_%)

.PHONY: check-frozen_layout check-frozen_layout-fails
check-frozen_layout: $(FROZEN_BUILT)
	@$(PYTHON) checks/frozen_layout.py --base $(FROZEN_BASE) --revision $(FROZEN_REVISION)

# one clock buffer moved by a site must fail it
check-frozen_layout-fails: $(FROZEN_BUILT)
	@dir=$(CHECKS_DIR)/cases/$(FROZEN_CASE); mkdir -p $$dir; \
	sed -f tests/cases/$(FROZEN_CASE).sed $(FROZEN_REVISION) > $$dir/final.def; \
	cmp -s $(FROZEN_REVISION) $$dir/final.def && { echo "FAIL frozen_layout-fails: the case changed nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-frozen_layout FROZEN_REVISION=$$dir/final.def; then \
		echo "FAIL frozen_layout-fails: $(FROZEN_CASE) passed"; exit 1; fi; \
	echo "PASS frozen_layout-fails: $(FROZEN_CASE) rejected"

# cells by unit and the constant and equal registers of both synthesized netlists
AUDIT_NETLIST_dpd_chain ?= $(BUILD)/dpd_chain/synth.v
AUDIT_NETLIST_huila_dpd ?= $(BUILD)/huila_dpd/synth.v
AUDIT_LEFS_dpd_chain := $(CELL_LEFS) $(foreach m,$(SRAMS),$(PLATFORM)/lef/$(m).lef)
AUDIT_LEFS_huila_dpd := $(CELL_LEFS) $(BLOCK_LEF)
AUDIT_OPTIONS_dpd_chain := --reset rst_n=0
AUDIT_OPTIONS_huila_dpd := --reset dpd_rst_n=0 --reset hresetn=0 --block dpd_chain

.PHONY: register-audit $(foreach level,$(LEVELS),register-audit-$(level)) register-audit-fails
register-audit: $(foreach level,$(LEVELS),register-audit-$(level))
$(foreach level,$(LEVELS),register-audit-$(level)): register-audit-%:
	@mkdir -p $(CHECKS_DIR)/register_audit
	$(PYTHON) checks/register_audit.py --netlist $(AUDIT_NETLIST_$*) --log $(BUILD)/$*/synth.log \
		$(addprefix --lib ,$(LIBS_$*)) $(addprefix --lef ,$(AUDIT_LEFS_$*)) $(AUDIT_OPTIONS_$*) \
		--out $(CHECKS_DIR)/register_audit/$*.txt

# a netlist with a behavioural statement must fail it
register-audit-fails:
	@if $(MAKE) --no-print-directory register-audit-dpd_chain AUDIT_NETLIST_dpd_chain=tests/cases/register_audit_bad.v \
		CHECKS_DIR=$(CHECKS_DIR)/cases/register_audit; then \
		echo "FAIL register-audit-fails: register_audit_bad.v passed"; exit 1; fi; \
	echo "PASS register-audit-fails: register_audit_bad.v rejected"

# fast checks for CI once both levels are placed, slow ones for make signoff
CHECKS_FAST := reset_x scan_shift slvt_share floorplan $(if $(LP),gated_clocks)
CHECKS_SLOW := idle_power flat_timing ir_split $(if $(GRADE),drop_in,$(if $(VARIANT),drop_in) frozen_layout)

.PHONY: check-own check-own-fast check-own-slow check-own-fails
check-own: check-own-fast check-own-slow
check-own-fast: $(foreach check,$(CHECKS_FAST),check-$(check))
check-own-slow: $(foreach check,$(CHECKS_SLOW),check-$(check))
check-own-fails: $(foreach check,$(CHECKS_FAST) $(CHECKS_SLOW),check-$(check)-fails) $(if $(VARIANT),check-floorplan-spare-fails)

# every level and the ECO revision from a clean checkout to GDS, then sign-off and the own checks;
# each step runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: route-dpd_chain route-huila_dpd eco
	@status=0; \
	$(SIGNOFF) run signoff/dpd_chain.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/huila_dpd.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dpd_chain_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/huila_dpd_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status

# hand-off views for chip integration, one folder a level: GDS, abstract LEF,
# Liberty at each corner (one session a corner), netlist, parasitics, and the
# constraints of both modes written out flat
HANDOFF := $(BUILD)/handoff
VIEW_LIBS_dpd_chain_SS := $(call cell_libs,SS) $(SRAM_LIBS)
VIEW_LIBS_dpd_chain_TT := $(call cell_libs,TT) $(SRAM_LIBS)
VIEW_LIBS_dpd_chain_FF := $(call cell_libs,FF) $(SRAM_LIBS)
VIEW_LIBS_huila_dpd_SS := $(call cell_libs,SS) $(BUILD)/dpd_chain/abstract/dpd_chain_SS.lib
VIEW_LIBS_huila_dpd_TT := $(call cell_libs,TT) $(BUILD)/dpd_chain/abstract/dpd_chain_TT.lib
VIEW_LIBS_huila_dpd_FF := $(call cell_libs,FF) $(BUILD)/dpd_chain/abstract/dpd_chain_FF.lib

$(HANDOFF)/%/SHA256SUMS: $(BUILD)/%/final.gds $(CHECKS_DIR)/parasitics/%.spef flow/handoff.tcl $(BLOCK_LIB)
	@echo "$*: hand-off views"
	@rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*/logs
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(VIEW_LIBS_$*_SS)";; TT) libs="$(VIEW_LIBS_$*_TT)";; FF) libs="$(VIEW_LIBS_$*_FF)";; esac; \
		$(call PNR_ENV,$*) SLOW_LIBS="$$libs" CORNER=$$corner VIEWS=$(HANDOFF)/$* \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/$*/logs/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$*/logs/$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
		sdc=constraints/$*.$$mode.sdc; [ $$mode = shift ] || sdc=$(FUNC_SDC_$*); \
		$(call PNR_ENV,$*) SDC=$$sdc CORNER=SS MODE=$$mode VIEWS=$(HANDOFF)/$* \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/$*/logs/$$mode.log 2>&1 || { tail -20 $(HANDOFF)/$*/logs/$$mode.log; exit 1; }; \
	done
	@cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds
	@cp $(BUILD)/$*/final.v $(HANDOFF)/$*/$*.v
	@cp $(CHECKS_DIR)/parasitics/$*.spef $(HANDOFF)/$*/$*.spef
	@cd $(HANDOFF)/$* && sha256sum *.* > SHA256SUMS && ls

.PHONY: handoff handoff-levels
handoff: handoff-levels handoff-eco
handoff-levels: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/SHA256SUMS)

# saturating-accumulate ECO: the patch applied to a copy of the sources, the
# copy synthesized for the equivalence check, the script run on the routed
# partition, and the top streamed again with the changed partition
ECO := $(BUILD)/eco
ECO_SOURCES := rtl model tb macros
$(ECO)/src.sum: eco/saturating_accumulate.patch $(if $(LP),$(LP_PATCH)) $(foreach dir,$(ECO_SOURCES),$(wildcard $(dir)/*.* $(dir)/*/*.*)) FORCE
	$(call stamp,eco sources)

$(ECO)/src/applied: $(ECO)/src.sum $(if $(LP),$(SOURCES)applied)
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	@cp -r $(addprefix $(SOURCES),$(ECO_SOURCES)) $(ECO)/src/
	@patch -s -d $(ECO)/src -p1 < eco/saturating_accumulate.patch
	@mkdir -p $(ECO)/designs
	@for level in $(LEVELS); do \
		sed -E 's#"(rtl|model|tb|macros)/#"$(ECO)/src/\1/#' designs/$$level.json > $(ECO)/designs/$$level.json; \
	done
	@touch $@

# the switch start bench on the saturating copy
.PHONY: check-switch_start-saturating
check-switch_start-saturating: $(ECO)/src/applied
	@$(MAKE) --no-print-directory check-switch_start RTL_dpd_chain="$(addprefix $(ECO)/src/,$(RTL_FILES_dpd_chain))" \
		SWITCH_START_MODEL=$(ECO)/src/model/dpd_model_pkg.sv CHECKS_DIR=$(CHECKS_DIR)/saturating

$(ECO)/dpd_chain/synth.v: $(ECO)/src/applied tools/synth.tcl constraints/dpd_chain.func.sdc $(CONSTRAINTS_dpd_chain)
	@echo "dpd_chain: synthesis of the ECO sources"
	@mkdir -p $(@D)
	@SYNTH_TOP=dpd_chain SYNTH_RESULTS=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIBS_dpd_chain)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDE="$(ECO)/src/rtl" \
	SYNTH_BLACKBOX= SYNTH_FILES="$(addprefix $(ECO)/src/,$(RTL_FILES_dpd_chain))" \
	SYNTH_SDC=constraints/dpd_chain.func.sdc \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the saturating revision's reference for equivalence: the base's synthesized
# netlist with the saturation inserted cell for cell as the layout changes insert
# it, since a synthesis of the patched sources maps u_apply's multipliers apart
# from the base's cells that both revisions keep
$(ECO)/dpd_chain/reference.v: $(BUILD)/dpd_chain/synth.v eco/reference.tcl flow/common.tcl flow/dpd_chain.tcl $(LIBS_dpd_chain) $(LEFS_dpd_chain)
	@echo "dpd_chain: reference netlist of the saturating revision"
	@mkdir -p $(@D)
	@$(call PNR_ENV,dpd_chain) RESULTS=$(@D) OUTPUT=$@ $(PNR) eco/reference.tcl > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

$(ECO)/dpd_chain/eco.sum: $(BUILD)/dpd_chain/final.odb eco/saturating_accumulate.tcl eco/finish.tcl flow/common.tcl flow/dpd_chain.tcl \
		constraints/dpd_chain.func.sdc $(CONSTRAINTS_dpd_chain) $(LIBS_dpd_chain) $(LEFS_dpd_chain) $(FAST_LIBS_dpd_chain) FORCE
	$(call stamp,eco $(THREADS))

$(ECO)/dpd_chain/final.odb: $(ECO)/dpd_chain/eco.sum $(ECO)/dpd_chain/synth.v
	@echo "dpd_chain: saturating-accumulate ECO"
	@$(call PNR_ENV,dpd_chain,final) RESULTS=$(ECO)/dpd_chain BASE=$(BUILD)/dpd_chain \
		$(PNR) eco/saturating_accumulate.tcl > $(ECO)/dpd_chain/eco.log 2>&1 || { grep -E 'Error|ERROR' $(ECO)/dpd_chain/eco.log | tail -20; exit 1; }
	@$(call PNR_ENV,dpd_chain,final) RESULTS=$(ECO)/dpd_chain \
		$(PNR) eco/finish.tcl > $(ECO)/dpd_chain/finish.log 2>&1 || { grep -E 'Error|ERROR' $(ECO)/dpd_chain/finish.log | tail -20; exit 1; }
	@cat $(ECO)/dpd_chain/final.rpt

# stream a level's final DEF from a folder, with the GDS of the blocks it holds
define stream_def
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1) > $(1)/stream.log
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
		-rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$(1)/final.gds \
		-rd tech_file=$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(1)/stream.log 2>&1 || { tail -20 $(1)/stream.log; exit 1; }
endef

$(ECO)/dpd_chain/final.gds: $(ECO)/dpd_chain/final.odb
	@echo "dpd_chain: stream of the ECO"
	$(call stream_def,$(ECO)/dpd_chain,dpd_chain,$(LEFS_dpd_chain),)

$(ECO)/dpd_chain/abstract/dpd_chain.lib: $(ECO)/dpd_chain/final.odb flow/abstract.tcl
	@echo "dpd_chain: abstract of the ECO"
	@mkdir -p $(@D)
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(VIEW_LIBS_dpd_chain_SS)";; TT) libs="$(VIEW_LIBS_dpd_chain_TT)";; FF) libs="$(VIEW_LIBS_dpd_chain_FF)";; esac; \
		$(call PNR_ENV,dpd_chain) RESULTS=$(ECO)/dpd_chain SLOW_LIBS="$$libs" CORNER=$$corner \
		$(PNR) flow/abstract.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	@cp $(@D)/dpd_chain_SS.lib $@

# the top's ECO stage: the base top's layout with the changed partition's
# views, timed and extracted again, written as a database of its own
ECO_BLOCK_LEF := $(ECO)/dpd_chain/abstract/dpd_chain.lef
ECO_TOP_INPUTS := $(BUILD)/huila_dpd/final.odb $(ECO)/dpd_chain/abstract/dpd_chain.lib eco/top.tcl flow/common.tcl flow/huila_dpd.tcl \
	constraints/huila_dpd.func.sdc $(CONSTRAINTS_huila_dpd)
$(ECO)/huila_dpd/final.odb: $(ECO_TOP_INPUTS)
	@echo "huila_dpd: ECO stage with the changed partition"
	@mkdir -p $(@D)
	@$(call PNR_ENV,huila_dpd) RESULTS=$(@D) BASE=$(BUILD)/huila_dpd MACRO_LEFS="$(ECO_BLOCK_LEF)" \
		SLOW_LIBS="$(call cell_libs,SS) $(ECO)/dpd_chain/abstract/dpd_chain_SS.lib" \
		FAST_LIBS="$(call cell_libs,FF) $(ECO)/dpd_chain/abstract/dpd_chain_FF.lib" \
		$(PNR) eco/top.tcl > $(@D)/final.log 2>&1 || { grep -E 'Error|ERROR' $(@D)/final.log | tail -20; exit 1; }
	@cat $(@D)/final.rpt

$(ECO)/huila_dpd/final.gds: $(ECO)/huila_dpd/final.odb $(ECO)/dpd_chain/final.gds
	@echo "huila_dpd: stream with the ECO partition"
	$(call stream_def,$(ECO)/huila_dpd,huila_dpd,$(ECO_BLOCK_LEF),$(ECO)/dpd_chain/final.gds)

.PHONY: eco
eco: $(ECO)/dpd_chain/final.gds $(ECO)/dpd_chain/abstract/dpd_chain.lib $(ECO)/huila_dpd/final.gds $(ECO)/dpd_chain/reference.v

# the ECO revision: the changed partition's layout, netlist, parasitics and
# views, and the top's GDS with it; the constraints are the base revision's
$(CHECKS_DIR)/parasitics/eco_dpd_chain.spef: $(ECO)/dpd_chain/final.gds checks/extract.tcl
	@mkdir -p $(@D)
	@LEFS="$(LEFS_dpd_chain)" DEF=$(ECO)/dpd_chain/final.def SPEF=$@ timeout 1200 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/extract.tcl > $(@D)/eco_dpd_chain.log 2>&1 \
		|| { rm -f $@; echo "FAIL parasitics_eco_dpd_chain: extraction failed, see $(@D)/eco_dpd_chain.log"; exit 1; }

$(CHECKS_DIR)/parasitics/eco_huila_dpd.spef: $(ECO)/huila_dpd/final.odb checks/extract.tcl
	@mkdir -p $(@D)
	@LEFS="$(ECO_BLOCK_LEF)" DEF=$(ECO)/huila_dpd/final.def SPEF=$@ timeout 1200 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/extract.tcl > $(@D)/eco_huila_dpd.log 2>&1 \
		|| { rm -f $@; echo "FAIL parasitics_eco_huila_dpd: extraction failed, see $(@D)/eco_huila_dpd.log"; exit 1; }

# both levels of the ECO revision: the partition's views, and the top's from
# its own ECO database with the changed partition's views inside
ECO_VIEW_LIBS_SS := $(call cell_libs,SS) $(ECO)/dpd_chain/abstract/dpd_chain_SS.lib
ECO_VIEW_LIBS_TT := $(call cell_libs,TT) $(ECO)/dpd_chain/abstract/dpd_chain_TT.lib
ECO_VIEW_LIBS_FF := $(call cell_libs,FF) $(ECO)/dpd_chain/abstract/dpd_chain_FF.lib
$(HANDOFF)/eco/SHA256SUMS: $(ECO)/dpd_chain/abstract/dpd_chain.lib $(ECO)/huila_dpd/final.gds flow/handoff.tcl \
		$(CHECKS_DIR)/parasitics/eco_dpd_chain.spef $(CHECKS_DIR)/parasitics/eco_huila_dpd.spef
	@echo "ECO revision: hand-off views"
	@rm -rf $(HANDOFF)/eco && mkdir -p $(HANDOFF)/eco/logs
	@for mode in func shift; do \
		$(call PNR_ENV,dpd_chain) RESULTS=$(ECO)/dpd_chain SDC=constraints/dpd_chain.$$mode.sdc CORNER=SS MODE=$$mode VIEWS=$(HANDOFF)/eco \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/eco/logs/dpd_chain_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/eco/logs/dpd_chain_$$mode.log; exit 1; }; \
	done
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(ECO_VIEW_LIBS_SS)";; TT) libs="$(ECO_VIEW_LIBS_TT)";; FF) libs="$(ECO_VIEW_LIBS_FF)";; esac; \
		$(call PNR_ENV,huila_dpd) RESULTS=$(ECO)/huila_dpd MACRO_LEFS="$(ECO_BLOCK_LEF)" SLOW_LIBS="$$libs" CORNER=$$corner VIEWS=$(HANDOFF)/eco \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/eco/logs/huila_dpd_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/eco/logs/huila_dpd_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
		$(call PNR_ENV,huila_dpd) RESULTS=$(ECO)/huila_dpd MACRO_LEFS="$(ECO_BLOCK_LEF)" SLOW_LIBS="$(ECO_VIEW_LIBS_SS)" \
		SDC=constraints/huila_dpd.$$mode.sdc CORNER=SS MODE=$$mode VIEWS=$(HANDOFF)/eco \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/eco/logs/huila_dpd_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/eco/logs/huila_dpd_$$mode.log; exit 1; }; \
	done
	@cp $(ECO)/dpd_chain/final.gds $(HANDOFF)/eco/dpd_chain.gds
	@cp $(ECO)/dpd_chain/final.v $(HANDOFF)/eco/dpd_chain.v
	@cp $(CHECKS_DIR)/parasitics/eco_dpd_chain.spef $(HANDOFF)/eco/dpd_chain.spef
	@cp $(ECO)/dpd_chain/abstract/dpd_chain.lef $(ECO)/dpd_chain/abstract/dpd_chain_*.lib $(HANDOFF)/eco/
	@cp $(ECO)/huila_dpd/final.gds $(HANDOFF)/eco/huila_dpd.gds
	@cp $(ECO)/huila_dpd/final.v $(HANDOFF)/eco/huila_dpd.v
	@cp $(CHECKS_DIR)/parasitics/eco_huila_dpd.spef $(HANDOFF)/eco/huila_dpd.spef
	@cd $(HANDOFF)/eco && sha256sum *.* > SHA256SUMS && ls

.PHONY: handoff-eco
handoff-eco: $(HANDOFF)/eco/SHA256SUMS

# three worst setup and hold paths of each signed-off layout in both modes, against sign-off's own slacks
WORST_DIR := $(CHECKS_DIR)/worst_paths
WORST_SLOW_dpd_chain := $(call cell_libs,SS) $(SRAM_LIBS)
WORST_FAST_dpd_chain := $(call cell_libs,FF) $(SRAM_LIBS)
WORST_SLOW_huila_dpd := $(call cell_libs,SS) $(BUILD)/dpd_chain/abstract/dpd_chain_SS.lib
WORST_FAST_huila_dpd := $(call cell_libs,FF) $(BUILD)/dpd_chain/abstract/dpd_chain_FF.lib
WORST_SLOW_huila_dpd_metal := $(call cell_libs,SS) $(METAL)/dpd_chain/abstract/dpd_chain_SS.lib
WORST_FAST_huila_dpd_metal := $(call cell_libs,FF) $(METAL)/dpd_chain/abstract/dpd_chain_FF.lib
worst_paths = $(PYTHON) checks/worst_paths.py --sta "$(STA) -no_init -exit -threads 2" --layout $(1) \
	--netlist $(2) --spef $(3) --top $(4) --slow-libs "$(WORST_SLOW_$(or $(6),$(4)))" --fast-libs "$(WORST_FAST_$(or $(6),$(4)))" \
	--func-sdc $(FUNC_SDC_$(4)) --shift-sdc constraints/$(4).shift.sdc \
	--signoff $(SIGNOFF_DIR)/$(1)/report.json --work $(5)

.PHONY: worst-paths worst-paths-fails
worst-paths:
	@status=0; \
	$(call worst_paths,$(CONFIG_dpd_chain),$(BUILD)/dpd_chain/final.v,$(CHECKS_DIR)/parasitics/dpd_chain.spef,dpd_chain,$(WORST_DIR)/dpd_chain) || status=1; \
	$(if $(GRADE)$(VARIANT),,$(call worst_paths,dpd_chain_eco,$(ECO)/dpd_chain/final.v,$(CHECKS_DIR)/parasitics/eco_dpd_chain.spef,dpd_chain,$(WORST_DIR)/dpd_chain_eco) || status=1;) \
	$(call worst_paths,$(CONFIG_huila_dpd),$(BUILD)/huila_dpd/final.v,$(CHECKS_DIR)/parasitics/huila_dpd.spef,huila_dpd,$(WORST_DIR)/huila_dpd) || status=1; \
	$(if $(VARIANT),$(call worst_paths,$(METAL_CONFIG_dpd_chain),$(METAL)/dpd_chain/final.v,$(BUILD)/checks-metal/parasitics/dpd_chain.spef,dpd_chain,$(WORST_DIR)/dpd_chain_metal) || status=1;) \
	$(if $(VARIANT),$(call worst_paths,$(METAL_CONFIG_huila_dpd),$(METAL)/huila_dpd/final.v,$(BUILD)/checks-metal/parasitics/huila_dpd.spef,huila_dpd,$(WORST_DIR)/huila_dpd_metal,huila_dpd_metal) || status=1;) \
	exit $$status

# a path report cut off inside a path, and a layout without its parasitics, must fail it
worst-paths-fails:
	@if $(PYTHON) checks/worst_paths.py --parse tests/cases/worst_paths_truncated.paths; then \
		echo "FAIL worst-paths-fails: worst_paths_truncated passed"; exit 1; fi; \
	if $(call worst_paths,dpd_chain,$(BUILD)/dpd_chain/final.v,$(WORST_DIR)/cases/none.spef,dpd_chain,$(WORST_DIR)/cases); then \
		echo "FAIL worst-paths-fails: a missing SPEF passed"; exit 1; fi; \
	echo "PASS worst-paths-fails: worst_paths_truncated and a missing SPEF rejected"

# formal proofs that surviving mutants are equivalent, outside CI
.PHONY: mutant-proofs mutant-proofs-failing
mutant-proofs:
	formal/run.sh $(BUILD)/formal

# variants that the benches catch must each be refuted
mutant-proofs-failing:
	formal/run.sh $(BUILD)/formal --failing

# a speed grade: both levels built again into a folder of their own with the
# grade's period and settings, then signed off and checked as release 1.0 is
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* SIGNOFF_DIR=$(SIGNOFF_DIR) RELEASE_BUILD=$(BUILD)

.PHONY: $(foreach grade,$(GRADES),route-$(grade) signoff-$(grade) handoff-$(grade) check-own-$(grade))
$(foreach grade,$(GRADES),route-$(grade)): route-%:
	$(GRADE_MAKE) route-dpd_chain route-huila_dpd
$(foreach grade,$(GRADES),signoff-$(grade)): signoff-%: route-dpd_chain route-huila_dpd
	$(GRADE_MAKE) signoff-grade
$(foreach grade,$(GRADES),handoff-$(grade)): handoff-%:
	$(GRADE_MAKE) handoff-levels
$(foreach grade,$(GRADES),check-own-$(grade)): check-own-%: route-dpd_chain route-huila_dpd
	$(GRADE_MAKE) check-own

.PHONY: signoff-grade
signoff-grade: route-dpd_chain route-huila_dpd
	@test -n "$(GRADE)" || { echo "signoff-grade needs GRADE"; exit 1; }
	@status=0; \
	$(SIGNOFF) run signoff/$(CONFIG_dpd_chain).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(CONFIG_huila_dpd).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status

# a grade keeps release 1.0's outlines, pins, supply pins and fixed blocks, so
# that it drops into the same chip floorplan
RELEASE_BUILD ?= $(BUILD)
DROP_IN_DEF_dpd_chain ?= $(LAYOUT)/dpd_chain/final.def
DROP_IN_DEF_huila_dpd ?= $(LAYOUT)/huila_dpd/final.def

.PHONY: check-drop_in check-drop_in-fails
check-drop_in:
	@status=0; \
	for level in $(LEVELS); do \
		case $$level in dpd_chain) def=$(DROP_IN_DEF_dpd_chain);; huila_dpd) def=$(DROP_IN_DEF_huila_dpd);; esac; \
		$(PYTHON) checks/drop_in.py --name $$level --base $(RELEASE_BUILD)/$$level/final.def --grade $$def || status=1; \
	done; \
	exit $$status

# one partition pin moved along its edge must fail it
check-drop_in-fails:
	@dir=$(CHECKS_DIR)/cases/moved_pin; mkdir -p $$dir; \
	sed -f tests/cases/moved_pin.sed $(DROP_IN_DEF_dpd_chain) > $$dir/final.def; \
	cmp -s $(DROP_IN_DEF_dpd_chain) $$dir/final.def && { echo "FAIL drop_in-fails: the case changed nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-drop_in DROP_IN_DEF_dpd_chain=$$dir/final.def; then \
		echo "FAIL drop_in-fails: moved_pin passed"; exit 1; fi; \
	echo "PASS drop_in-fails: moved_pin rejected"

# release 1.2: spare cells at both levels (VARIANT=spare, into build/spare), and
# the saturating accumulate made from them by a change of metal and vias only
SPARE_MAKE = $(MAKE) --no-print-directory VARIANT=spare BUILD=$(BUILD)/spare SIGNOFF_DIR=$(SIGNOFF_DIR) RELEASE_BUILD=$(BUILD)

METAL_CONFIG_dpd_chain := dpd_chain$(LP:%=_%)_metal
METAL_CONFIG_huila_dpd := huila_dpd$(LP:%=_%)_metal
VARIANT_CONFIGS := $(CONFIG_dpd_chain) $(CONFIG_huila_dpd) $(METAL_CONFIG_dpd_chain) $(METAL_CONFIG_huila_dpd)

.PHONY: route-spare trial-spare eco-metal signoff-spare handoff-spare check-own-spare table-spare worst-paths-spare
route-spare:
	$(SPARE_MAKE) route-dpd_chain route-huila_dpd
trial-spare:
	$(SPARE_MAKE) trial
eco-metal:
	$(SPARE_MAKE) metal
signoff-spare: route-dpd_chain route-huila_dpd
	$(SPARE_MAKE) signoff-variant
handoff-spare:
	$(SPARE_MAKE) handoff-levels handoff-metal
check-own-spare: route-dpd_chain route-huila_dpd
	$(SPARE_MAKE) check-own check-own-metal
table-spare:
	$(SPARE_MAKE) spare-table

# what each landing runs on the spared partition: placement with its spares,
# the floorplan and scan check, and the loose-flop case that must fail it
.PHONY: check-flow-spare
check-flow-spare:
	$(SPARE_MAKE) place-dpd_chain check-floorplan-dpd_chain check-floorplan-spare-fails
worst-paths-spare:
	$(SPARE_MAKE) worst-paths

# the trial of the spared base: the metal change on a copy of the routed
# partition, whose cells on paths under 10 ps of slack are then listed for
# the base's final stage. Rerun until it lists no new cell.
.PHONY: trial
trial: $(BUILD)/dpd_chain/final.odb
	@test -n "$(VARIANT)" || { echo "trial needs VARIANT"; exit 1; }
	@echo "dpd_chain: trial of the metal change"
	@mkdir -p $(BUILD)/trial
	@$(call PNR_ENV,dpd_chain,final) RESULTS=$(BUILD)/trial BASE=$(BUILD)/dpd_chain TRIAL=1 \
		$(PNR) eco/metal.tcl > $(BUILD)/trial/trial.log 2>&1 || { grep -E 'Error|ERROR' $(BUILD)/trial/trial.log | tail -20; exit 1; }
	@{ grep '^#' $(SWAPS); { grep -v '^#' $(SWAPS) || true; cat $(BUILD)/trial/vt_swaps.tcl; } | sort -u; } > $(BUILD)/trial/swaps
	@mv $(BUILD)/trial/swaps $(SWAPS)
	@echo "threshold swaps listed: $$(grep -vc '^#' $(SWAPS) || true)"

# the metal revision of the partition, from the routed spared base
$(METAL)/dpd_chain/metal.sum: $(BUILD)/dpd_chain/final.odb eco/metal.tcl flow/common.tcl flow/dpd_chain.tcl $(GRADE_SETTINGS_dpd_chain) \
		$(FUNC_SDC_dpd_chain) $(CONSTRAINTS_dpd_chain) $(LIBS_dpd_chain) $(LEFS_dpd_chain) $(FAST_LIBS_dpd_chain) FORCE
	$(call stamp,metal $(THREADS))

$(METAL)/dpd_chain/final.odb: $(METAL)/dpd_chain/metal.sum
	@echo "dpd_chain: metal-only saturating accumulate"
	@$(call PNR_ENV,dpd_chain,final) RESULTS=$(@D) BASE=$(BUILD)/dpd_chain STEP=map \
		$(PNR) eco/metal.tcl > $(@D)/map.log 2>&1 || { grep -E 'Error|ERROR' $(@D)/map.log | tail -20; exit 1; }
	@$(call PNR_ENV,dpd_chain,final) RESULTS=$(@D) BASE=$(BUILD)/dpd_chain STEP=finish \
		$(PNR) eco/metal.tcl > $(@D)/finish.log 2>&1 || { grep -E 'Error|ERROR' $(@D)/finish.log | tail -20; exit 1; }
	@cat $(@D)/final.rpt

$(METAL)/dpd_chain/final.gds: $(METAL)/dpd_chain/final.odb
	@echo "dpd_chain: stream of the metal revision"
	$(call stream_def,$(METAL)/dpd_chain,dpd_chain,$(LEFS_dpd_chain),)

$(METAL)/dpd_chain/abstract/dpd_chain.lib: $(METAL)/dpd_chain/final.odb flow/abstract.tcl
	@echo "dpd_chain: abstract of the metal revision"
	@mkdir -p $(@D)
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(VIEW_LIBS_dpd_chain_SS)";; TT) libs="$(VIEW_LIBS_dpd_chain_TT)";; FF) libs="$(VIEW_LIBS_dpd_chain_FF)";; esac; \
		$(call PNR_ENV,dpd_chain) RESULTS=$(METAL)/dpd_chain SLOW_LIBS="$$libs" CORNER=$$corner \
		$(PNR) flow/abstract.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	@cp $(@D)/dpd_chain_SS.lib $@

# the top's metal stage: the spared top with the metal partition's views
METAL_BLOCK_LEF := $(METAL)/dpd_chain/abstract/dpd_chain.lef
$(METAL)/huila_dpd/final.odb: $(BUILD)/huila_dpd/final.odb $(METAL)/dpd_chain/abstract/dpd_chain.lib eco/top.tcl flow/common.tcl flow/huila_dpd.tcl \
		$(GRADE_SETTINGS_huila_dpd) $(FUNC_SDC_huila_dpd) $(CONSTRAINTS_huila_dpd)
	@echo "huila_dpd: metal stage with the metal partition"
	@mkdir -p $(@D)
	@$(call PNR_ENV,huila_dpd) RESULTS=$(@D) BASE=$(BUILD)/huila_dpd MACRO_LEFS="$(METAL_BLOCK_LEF)" \
		SLOW_LIBS="$(call cell_libs,SS) $(METAL)/dpd_chain/abstract/dpd_chain_SS.lib" \
		FAST_LIBS="$(call cell_libs,FF) $(METAL)/dpd_chain/abstract/dpd_chain_FF.lib" \
		$(PNR) eco/top.tcl > $(@D)/final.log 2>&1 || { grep -E 'Error|ERROR' $(@D)/final.log | tail -20; exit 1; }
	@cat $(@D)/final.rpt

$(METAL)/huila_dpd/final.gds: $(METAL)/huila_dpd/final.odb $(METAL)/dpd_chain/final.gds
	@echo "huila_dpd: stream with the metal partition"
	$(call stream_def,$(METAL)/huila_dpd,huila_dpd,$(METAL_BLOCK_LEF),$(METAL)/dpd_chain/final.gds)

.PHONY: metal
metal: $(METAL)/dpd_chain/final.gds $(METAL)/dpd_chain/abstract/dpd_chain.lib $(METAL)/huila_dpd/final.gds $(ECO)/dpd_chain/synth.v $(ECO)/dpd_chain/reference.v

# sign-off of the spared base and the metal revision, then the own checks on both;
# each partition is judged before the top that reads its GDS
.PHONY: signoff-variant check-own-metal
signoff-variant: route-dpd_chain route-huila_dpd metal
	@test -n "$(VARIANT)" || { echo "signoff-variant needs VARIANT"; exit 1; }
	@status=0; \
	for config in $(VARIANT_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own check-own-metal || status=1; \
	exit $$status

# the sub-make names the saturating sources for the simulations alone: with no
# layout prerequisite of its own, it can never rebuild a base from them
check-own-metal: metal
	$(MAKE) --no-print-directory check-own LAYOUT=$(METAL) CHECKS_DIR=$(BUILD)/checks-metal \
		FROZEN_BUILT= FROZEN_REVISION=$(METAL)/huila_dpd/final.def \
		RTL_dpd_chain="$(addprefix $(ECO)/src/,$(RTL_FILES_dpd_chain))" RTL_huila_dpd="$(addprefix $(ECO)/src/,$(RTL_FILES_huila_dpd))" \
		GATING_MODEL=$(ECO)/src/model/dpd_model_pkg.sv RESET_SOURCES=$(ECO)/src/ \
		IR_REPORT_dpd_chain=$(SIGNOFF_DIR)/$(METAL_CONFIG_dpd_chain)/report.json IR_REPORT_huila_dpd=$(SIGNOFF_DIR)/$(METAL_CONFIG_huila_dpd)/report.json

# the metal revision: the changed partition's layout, netlist, parasitics and
# views, and the top's with it
$(CHECKS_DIR)/parasitics/metal_dpd_chain.spef: $(METAL)/dpd_chain/final.gds checks/extract.tcl
	@mkdir -p $(@D)
	@LEFS="$(LEFS_dpd_chain)" DEF=$(METAL)/dpd_chain/final.def SPEF=$@ timeout 1200 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/extract.tcl > $(@D)/metal_dpd_chain.log 2>&1 \
		|| { rm -f $@; echo "FAIL parasitics_metal_dpd_chain: extraction failed, see $(@D)/metal_dpd_chain.log"; exit 1; }

$(CHECKS_DIR)/parasitics/metal_huila_dpd.spef: $(METAL)/huila_dpd/final.odb checks/extract.tcl
	@mkdir -p $(@D)
	@LEFS="$(METAL_BLOCK_LEF)" DEF=$(METAL)/huila_dpd/final.def SPEF=$@ timeout 1200 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/extract.tcl > $(@D)/metal_huila_dpd.log 2>&1 \
		|| { rm -f $@; echo "FAIL parasitics_metal_huila_dpd: extraction failed, see $(@D)/metal_huila_dpd.log"; exit 1; }

# both levels of the metal revision: the partition's views, and the top's from
# its metal stage's database with the metal partition's views inside
METAL_VIEW_LIBS_SS := $(call cell_libs,SS) $(METAL)/dpd_chain/abstract/dpd_chain_SS.lib
METAL_VIEW_LIBS_TT := $(call cell_libs,TT) $(METAL)/dpd_chain/abstract/dpd_chain_TT.lib
METAL_VIEW_LIBS_FF := $(call cell_libs,FF) $(METAL)/dpd_chain/abstract/dpd_chain_FF.lib
$(HANDOFF)/metal/SHA256SUMS: $(METAL)/dpd_chain/abstract/dpd_chain.lib $(METAL)/huila_dpd/final.gds flow/handoff.tcl \
		$(CHECKS_DIR)/parasitics/metal_dpd_chain.spef $(CHECKS_DIR)/parasitics/metal_huila_dpd.spef
	@echo "metal revision: hand-off views"
	@rm -rf $(HANDOFF)/metal && mkdir -p $(HANDOFF)/metal/logs
	@for mode in func shift; do \
		$(call PNR_ENV,dpd_chain) RESULTS=$(METAL)/dpd_chain SDC=constraints/dpd_chain.$$mode.sdc CORNER=SS MODE=$$mode VIEWS=$(HANDOFF)/metal \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/metal/logs/dpd_chain_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/metal/logs/dpd_chain_$$mode.log; exit 1; }; \
	done
	@for corner in $(CORNERS); do \
		case $$corner in SS) libs="$(METAL_VIEW_LIBS_SS)";; TT) libs="$(METAL_VIEW_LIBS_TT)";; FF) libs="$(METAL_VIEW_LIBS_FF)";; esac; \
		$(call PNR_ENV,huila_dpd) RESULTS=$(METAL)/huila_dpd MACRO_LEFS="$(METAL_BLOCK_LEF)" SLOW_LIBS="$$libs" CORNER=$$corner VIEWS=$(HANDOFF)/metal \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/metal/logs/huila_dpd_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/metal/logs/huila_dpd_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
		$(call PNR_ENV,huila_dpd) RESULTS=$(METAL)/huila_dpd MACRO_LEFS="$(METAL_BLOCK_LEF)" SLOW_LIBS="$(METAL_VIEW_LIBS_SS)" \
		SDC=constraints/huila_dpd.$$mode.sdc CORNER=SS MODE=$$mode VIEWS=$(HANDOFF)/metal \
		$(PNR) flow/handoff.tcl > $(HANDOFF)/metal/logs/huila_dpd_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/metal/logs/huila_dpd_$$mode.log; exit 1; }; \
	done
	@cp $(METAL)/dpd_chain/final.gds $(HANDOFF)/metal/dpd_chain.gds
	@cp $(METAL)/dpd_chain/final.v $(HANDOFF)/metal/dpd_chain.v
	@cp $(CHECKS_DIR)/parasitics/metal_dpd_chain.spef $(HANDOFF)/metal/dpd_chain.spef
	@cp $(METAL)/dpd_chain/abstract/dpd_chain.lef $(METAL)/dpd_chain/abstract/dpd_chain_*.lib $(HANDOFF)/metal/
	@cp $(METAL)/huila_dpd/final.gds $(HANDOFF)/metal/huila_dpd.gds
	@cp $(METAL)/huila_dpd/final.v $(HANDOFF)/metal/huila_dpd.v
	@cp $(CHECKS_DIR)/parasitics/metal_huila_dpd.spef $(HANDOFF)/metal/huila_dpd.spef
	@cd $(HANDOFF)/metal && sha256sum *.* > SHA256SUMS && ls

.PHONY: handoff-metal
handoff-metal: $(HANDOFF)/metal/SHA256SUMS

# spare cells by kind and level for the specification, from the spared netlists
.PHONY: spare-table
spare-table:
	@$(PYTHON) checks/spare_table.py $(foreach level,$(LEVELS),--netlist $(level)=$(BUILD)/$(level)/final.v) $(addprefix --lef ,$(CELL_LEFS))

# release 1.3: the clock-gated RTL as a patch on a copy of the sources, built
# with release 1.2's spares (VARIANT=lp, into build/lp), and its metal-only
# saturating revision from the saturating patch on top of it
LP_PATCH := power/clock_gating.patch
LP_SOURCES := rtl model tb macros
LP_MAKE = $(MAKE) --no-print-directory VARIANT=lp BUILD=$(BUILD)/lp SIGNOFF_DIR=$(SIGNOFF_DIR) RELEASE_BUILD=$(BUILD)

ifneq ($(LP),)
$(SOURCES)src.sum: $(LP_PATCH) $(foreach dir,$(LP_SOURCES),$(wildcard $(dir)/*.* $(dir)/*/*.*)) FORCE
	$(call stamp,lp sources)

$(SOURCES)applied: $(SOURCES)src.sum
	@rm -rf $(SOURCES)rtl $(SOURCES)model $(SOURCES)tb $(SOURCES)macros $(SOURCES)designs
	@mkdir -p $(SOURCES)designs
	@cp -r $(LP_SOURCES) $(SOURCES)
	@patch -s -d $(SOURCES) -p1 < $(LP_PATCH)
	@for level in $(LEVELS); do \
		sed -E 's#"(rtl|model|tb|macros)/#"$(SOURCES)\1/#' designs/$$level.json > $(SOURCES)designs/$$level.json; \
	done
	@touch $@

$(sort $(RTL_dpd_chain) $(RTL_huila_dpd)): $(SOURCES)applied ;
endif

.PHONY: route-lp trial-lp eco-lp-metal signoff-lp handoff-lp check-own-lp table-lp worst-paths-lp sources-lp
sources-lp:
	$(LP_MAKE) $(BUILD)/lp/src/applied
route-lp:
	$(LP_MAKE) route-dpd_chain route-huila_dpd
trial-lp:
	$(LP_MAKE) trial
eco-lp-metal:
	$(LP_MAKE) metal
signoff-lp: route-dpd_chain route-huila_dpd
	$(LP_MAKE) signoff-variant
handoff-lp:
	$(LP_MAKE) handoff-levels handoff-metal
check-own-lp: route-dpd_chain route-huila_dpd
	$(LP_MAKE) check-own check-own-metal
table-lp:
	$(LP_MAKE) spare-table
worst-paths-lp:
	$(LP_MAKE) worst-paths

# what each landing runs on release 1.3: the gated-clock bench with its
# failing cases, and sign-off's bench on the patched sources
.PHONY: check-flow-lp
check-flow-lp:
	$(LP_MAKE) check-gated_clocks check-gated_clocks-fails
	$(SIGNOFF) run signoff/dpd_chain_lp.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-bench/dpd_chain_lp

# what each landing runs on the set store against the start of a beam switch:
# the base, failing and saturating sources, and the clock-gated ones
.PHONY: check-switch
check-switch: check-switch_start check-switch_start-fails check-switch_start-saturating
	$(LP_MAKE) check-switch_start
