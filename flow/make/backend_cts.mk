# fast corner views, for timing repair after the clock tree
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(MACRO_MASTER)_fast_1p32V_m55C.lib

export CELL_LIB_FAST SRAM_LIB_FAST

.PHONY: scan cts

scan: $(B)/scan.odb
cts: $(B)/cts.odb

$(STAMPS)/scan: $(B)/place.odb FORCE
	$(call stamp,flow/scan.tcl $(B)/place.odb $(B)/synchronizers.txt,$(THREADS) $(shell $(OPENROAD) -version))

# the wall time of each stage goes to its log's folder
$(B)/scan.odb: $(STAMPS)/scan
	/usr/bin/time -f '%e s' -o $(LOGS)/scan.time $(OPENROAD_RUN) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log > /dev/null

$(STAMPS)/cts: $(B)/scan.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_report.tcl flow/layer_rc.tcl constraints/*.sdc $(B)/scan.odb,$(PLATFORM_DIR) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(THREADS) $(shell $(OPENROAD) -version))

$(B)/cts.odb: $(STAMPS)/cts
	/usr/bin/time -f '%e s' -o $(LOGS)/cts.time $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log > /dev/null
