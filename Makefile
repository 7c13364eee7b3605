SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := sce
THREADS ?= 4
BUILD_DIR ?= build/$(TOP)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(MACRO_MASTER).lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(MACRO_MASTER)_slow_1p08V_125C.lib

# stage settings
# ABC maps for 6 ns of logic, which leaves the rest of the 8.333 ns period to wires, clock skew and the registers
ABC_DELAY_PS ?= 6000
# at a higher density the global route overflows at the mouths of the middle channel and along the west edge
PLACE_DENSITY ?= 0.63
SDC_FUNC := constraints/func.sdc

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

export TOP THREADS BUILD_DIR RTL_FILES PLATFORM_DIR MACRO_MASTER TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW
export ABC_DELAY_PS PLACE_DENSITY SDC_FUNC

B := $(BUILD_DIR)
STAMPS := $(B)/stamps
LOGS := $(B)/logs

.PHONY: synth floorplan pdn place ci-place ci test dma-head-equiv ring-revision-equiv spare-reach spare-clock nba-order picture picture-gates clean FORCE

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/place.odb

# a stage reruns when the content of its inputs changes, not their dates, since each stamp holds a hash of the
# stage's input files and settings and is rewritten only when that hash changes. The files' paths are left out of
# the hash, so a build folder can be moved
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),$(RTL_FILES) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(ABC_DELAY_PS) $(shell $(YOSYS) -V))

$(B)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null

$(STAMPS)/floorplan: $(B)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/ports.tcl $(B)/synth.v $(B)/synchronizers.txt,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(THREADS) $(shell $(OPENROAD) -version))

$(B)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log > /dev/null

$(STAMPS)/pdn: $(B)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(B)/floorplan.odb,$(THREADS) $(shell $(OPENROAD) -version))

$(B)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log > /dev/null

$(STAMPS)/place: $(B)/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/layer_rc.tcl flow/regions.tcl flow/spares.tcl constraints/*.sdc $(B)/pdn.odb,$(PLATFORM_DIR) $(PLACE_DENSITY) $(THREADS) $(shell $(OPENROAD) -version))

# the placement picture is drawn without a display
$(B)/place.odb: $(STAMPS)/place
	QT_QPA_PLATFORM=offscreen PLACE_STOP= $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log > /dev/null

# through global placement only, where the stages stop on an SDC name that matches nothing, an unconstrained
# endpoint, an illegal macro placement or an unconnected supply pin
ci-place: $(B)/pdn.odb
	PLACE_STOP=global $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/ci-place.log > /dev/null

# continuous integration: model, bench, mutants and coverage, the flow through global placement, and the
# early sign-off and floorplan targets on the globally placed database
SIGNOFF ?= signoff

test:
	python3 -m pytest model -q
	$(SIGNOFF) run signoff/sce.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

ci: test ci-place
	$(SIGNOFF) run signoff/sce.toml --early $(B)/global_place.odb
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(B)/global_place.odb

# equivalence of the drain buffer's one-hot head select with the read pointer it replaced
dma-head-equiv:
	tests/cases/dma_head/run

# equivalence of the ring unit with its ID read from a constant or from the revision tie cells
ring-revision-equiv:
	tests/cases/ring_revision/run

# the reach check of the spare clusters, seen to fail on a copy of the final database without one cluster
spare-reach:
	tests/cases/spare_reach/run

# the spare flip-flops' leaf-clock line, seen to fail on a copy of the final database with one flop on a branch net
spare-clock:
	tests/cases/spare_clock/run

# the nonblocking-assignment order that Verilator 5.032 gets wrong in the window unit, under each Verilator given
nba-order:
	tests/cases/nba_order/run $(VERILATORS)

# the README's layout picture, from the routed database without fill
picture: $(B)/eco.odb
	PICTURE_DB=$(B)/eco.odb PICTURE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl

# the routed block with its clock gates marked, from the same database
picture-gates: $(B)/eco.odb
	PICTURE_DB=$(B)/eco.odb PICTURE_PNG=runs/layout_gates.png QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture_gates.tcl

clean:
	rm -rf $(B)

-include flow/make/backend_cts.mk flow/make/backend_route.mk flow/make/views.mk flow/make/checks.mk flow/make/view_checks.mk flow/make/power.mk
