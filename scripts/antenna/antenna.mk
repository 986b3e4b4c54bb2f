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

# Three gates under Metal1 plates with no diode, at ratios of about 12,300,
# 221 and 210: the check must fail (exit status 1) on the first two and let
# the third stand.
ANTENNA_BAD_DIR = $(CHECKS_DIR)/antenna_bad
antenna_check_bad:
	rm -rf $(ANTENNA_BAD_DIR)
	mkdir -p $(ANTENNA_BAD_DIR)
	$(PYTHON_EXE) scripts/antenna/bad_layout.py $(ANTENNA_BAD_DIR)/bad.gds
	$(PYTHON) scripts/antenna/check_antenna.py --gds $(ANTENNA_BAD_DIR)/bad.gds --top antenna_bad \
		--threads 1 --out $(ANTENNA_BAD_DIR) > $(ANTENNA_BAD_DIR)/check.log; \
	status=$$?; cat $(ANTENNA_BAD_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^Ant.b_Metal1 *fault .* ratio 12307' $(ANTENNA_BAD_DIR)/check.log \
	    && grep -q '^Ant.b_Metal1 *fault .* ratio 221.0' $(ANTENNA_BAD_DIR)/check.log \
	    && grep -q '^Ant.b_Metal1 *stands .* ratio 210.0' $(ANTENNA_BAD_DIR)/check.log; then \
		echo "antenna_check_bad: failed as expected"; \
	else \
		echo "antenna_check_bad: expected faults at 12,307 and 221 and 210 standing, got status $$status"; exit 1; \
	fi
