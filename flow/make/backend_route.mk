# kit views for streaming and extraction
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(MACRO_MASTER).gds
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# threads by stage
# detailed routing takes 8 threads and so must run while nothing else heavy does
ROUTE_THREADS ?= 8
FINISH_THREADS ?= 4
VIEW_THREADS ?= 4
SIGNOFF_THREADS ?= 6
# --record for a release run, which renews runs/signoff.csv
SIGNOFF_ARGS ?=

# the project's own checks, each a make target run after sign-off
OWN_CHECKS ?=

export CELL_GDS SRAM_GDS STREAM_SCRIPT RCX_RULES

POWER_SOURCES := signoff/sce.power.toml

.PHONY: route eco finish gds power-sources signoff

route: $(B)/route.odb
eco: $(B)/eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds
power-sources: $(POWER_SOURCES)

$(STAMPS)/route: $(B)/cts.odb FORCE
	$(call stamp,flow/route.tcl flow/vias.tcl flow/decaps.tcl flow/layer_rc.tcl constraints/*.sdc $(B)/cts.odb,$(TECH_LEF) $(ROUTE_THREADS) $(shell $(OPENROAD) -version))

$(B)/route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS) $(B)/reports
	THREADS=$(ROUTE_THREADS) $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log > /dev/null

# the ECO round repairs the routed database on its own extracted parasitics at both corners
$(STAMPS)/eco: $(B)/route.odb FORCE
	$(call stamp,flow/eco.tcl flow/decaps.tcl flow/clock_fanout.tcl flow/spare_clocks.tcl flow/extract.tcl flow/near_limits.tcl flow/clock_report.tcl flow/vias.tcl flow/layer_rc.tcl constraints/*.sdc $(B)/route.odb,$(TECH_LEF) $(RCX_RULES) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(ROUTE_THREADS) $(shell $(OPENROAD) -version))

$(B)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS) $(B)/reports
	THREADS=$(ROUTE_THREADS) /usr/bin/time -f '%e s' -o $(LOGS)/eco.time $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log > /dev/null

$(STAMPS)/finish: $(B)/eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/decaps.tcl flow/regions.tcl $(B)/eco.odb,$(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS) $(PLATFORM_DIR) $(FINISH_THREADS) $(shell $(OPENROAD) -version) $(shell $(KLAYOUT) -v))

$(B)/final.odb $(B)/final.def $(B)/final.gds &: $(STAMPS)/finish
	@mkdir -p $(LOGS) $(B)/reports
	THREADS=$(FINISH_THREADS) $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log > /dev/null

$(STAMPS)/power_sources: $(B)/final.odb FORCE
	$(call stamp,flow/power_sources.tcl $(B)/final.odb,$(shell $(OPENROAD) -version))

$(POWER_SOURCES): $(STAMPS)/power_sources
	@mkdir -p $(LOGS)
	POWER_SOURCES=$@ $(OPENROAD_RUN) flow/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log > /dev/null

# every check is run, and the target fails if sign-off or any of the project's own checks fails
signoff: $(B)/final.gds $(POWER_SOURCES) views
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
