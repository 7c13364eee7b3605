# the project's own checks, beside sign-off's
OWN_CHECKS := check-scan check-reset-x check-floorplan check-path-groups check-views

CHECK_BUILD := $(or $(B),build/sce)
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_BUILD)/views/sce.v) $(CHECK_BUILD)/scan.v)
SCAN_CHAINS ?= $(CHECK_BUILD)/reports/scan_chains.txt
RESET_X_NETLIST ?= $(CHECK_BUILD)/synth.v
FLOORPLAN_ODB ?= $(CHECK_BUILD)/place.odb $(wildcard $(addprefix $(CHECK_BUILD)/,scan.odb cts.odb route.odb eco.odb final.odb))
FINAL_DB ?= $(CHECK_BUILD)/final.odb
SLOW_SPEF ?=
FAST_SPEF ?=
OPENROAD ?= openroad

.PHONY: $(OWN_CHECKS)

check-scan:
	python3 checks/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

check-reset-x:
	python3 checks/reset_x --netlist $(RESET_X_NETLIST)

# each database of the flow from placement on is held to the same targets; the spare flip-flops' leaf clocks are
# judged on the ECO's and the final database
check-floorplan:
	status=0; \
	for database in $(FLOORPLAN_ODB); do \
	  $(OPENROAD) -python -no_init -no_splash -exit checks/floorplan_targets --db $$database \
	    --floorplan-db $(CHECK_BUILD)/floorplan.odb --synchronizers $(CHECK_BUILD)/synchronizers.txt \
	    --chains $(SCAN_CHAINS) $$(case $$database in *eco.odb|*final.odb) echo --leaf-clocks;; esac) || status=1; \
	done; \
	exit $$status

check-path-groups:
	python3 checks/path_groups --db $(FINAL_DB) $(if $(SLOW_SPEF),--spef $(SLOW_SPEF)) $(if $(FAST_SPEF),--fast-spef $(FAST_SPEF))
