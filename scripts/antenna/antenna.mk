CHECKS_DIR ?= build/checks
PYTHON ?= python3
# the Python with the klayout module, for the damaged layout
PYTHON_EXE ?= /opt/eda/bin/python
ANTENNA_GDS ?= build/pnr/8_final.gds
ANTENNA_DB ?= build/pnr/8_final.odb
ANTENNA_THREADS ?= 4

.PHONY: antenna_check antenna_check_bad

antenna_check:
	$(PYTHON) scripts/antenna/check_antenna.py --gds $(ANTENNA_GDS) --top isdbt_sync --db $(ANTENNA_DB) \
		--threads $(ANTENNA_THREADS) --out $(CHECKS_DIR)/antenna

# One gate under a 40 um Metal1 plate with no diode: the check must fail on
# it (exit status 1) with its Metal1 result.
ANTENNA_BAD_DIR = $(CHECKS_DIR)/antenna_bad
antenna_check_bad:
	rm -rf $(ANTENNA_BAD_DIR)
	mkdir -p $(ANTENNA_BAD_DIR)
	$(PYTHON_EXE) scripts/antenna/bad_layout.py $(ANTENNA_BAD_DIR)/bad.gds
	$(PYTHON) scripts/antenna/check_antenna.py --gds $(ANTENNA_BAD_DIR)/bad.gds --top antenna_bad \
		--threads 1 --out $(ANTENNA_BAD_DIR) > $(ANTENNA_BAD_DIR)/check.log; \
	status=$$?; cat $(ANTENNA_BAD_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^Ant.b_Metal1 .* ratio 12307' $(ANTENNA_BAD_DIR)/check.log; then \
		echo "antenna_check_bad: failed as expected"; \
	else \
		echo "antenna_check_bad: expected a failure on the Metal1 ratio, got status $$status"; exit 1; \
	fi
