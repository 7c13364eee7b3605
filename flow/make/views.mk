VIEWS_DIR ?= $(B)/views
VIEW_DB ?= $(B)/final.odb
VIEW_GDS ?= $(B)/final.gds
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pg.v .gds) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_SCRIPTS := flow/views.tcl flow/write_sdc.tcl flow/scale_spef.py flow/shift_model.py

export VIEWS_DIR VIEW_DB VIEW_GDS

.PHONY: views update-models

views: $(VIEW_FILES)

# a corner's parasitics and timing model, in two sessions with the data inputs undriven and driven, then its
# standalone constraints by mode, each in a session of its own
define view_corner
	for edge in ideal driven; do \
	  THREADS=$(VIEW_THREADS) VIEW_CORNER=$(1) VIEW_CORNER_NAME=$(2) VIEW_LIBS="$(3)" VIEW_INPUT_EDGE=$$edge \
	    $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1)_$$edge.log > /dev/null; \
	done
	for mode in $(VIEW_MODES); do \
	  THREADS=$(VIEW_THREADS) VIEW_MODE=$$mode VIEW_CORNER_NAME=$(2) VIEW_LIBS="$(3)" \
	    $(OPENROAD_RUN) flow/write_sdc.tcl 2>&1 | tee $(LOGS)/views_$${mode}_$(1).log > /dev/null; \
	done
endef

# the copied GDS keeps the date of its source, so the views are touched at the end
$(STAMPS)/views: $(VIEW_DB) $(VIEW_GDS) FORCE
	$(call stamp,$(VIEW_SCRIPTS) constraints/*.sdc $(VIEW_DB) $(VIEW_GDS),$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(RCX_RULES) $(VIEW_THREADS) $(shell $(OPENROAD) -version))

$(VIEW_FILES) &: $(STAMPS)/views
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	THREADS=$(VIEW_THREADS) VIEW_CORNER= $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views.log > /dev/null
	$(call view_corner,slow,slow_1p08V_125C,$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW))
	$(call view_corner,fast,fast_1p32V_m40C,$(CELL_LIB_FAST) $(SRAM_LIB_FAST))
	@touch $(VIEW_FILES)

# the Liberty models are committed under views/ beside their generator
update-models: $(VIEW_FILES)
	@mkdir -p views
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) views/
