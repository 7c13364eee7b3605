# the views' own checks, each at both corners where it times the block
VIEW_CHECKS := check-standalone-sdc check-liberty-model check-lef-abstract
VIEW_CHECK_WORK ?= build/checks

.PHONY: check-views $(VIEW_CHECKS)

check-views:
	status=0; \
	for check in $(VIEW_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

check-standalone-sdc:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  python3 checks/standalone_sdc --views $(VIEWS_DIR) --db $(VIEW_DB) --corner $$corner \
	    --work $(VIEW_CHECK_WORK)/standalone_sdc || status=1; \
	done; \
	exit $$status

check-liberty-model:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  python3 checks/liberty_model --views $(VIEWS_DIR) --corner $$corner --work $(VIEW_CHECK_WORK)/liberty_model || status=1; \
	done; \
	exit $$status

check-lef-abstract:
	$(OPENROAD) -python -no_init -no_splash -exit checks/lef_abstract --lef $(VIEWS_DIR)/$(TOP).lef --db $(VIEW_DB)
