CHECKS_DIR ?= build/checks
PYTHON ?= python3
POWER_NETLIST ?= build/synth/isdbt_sync.v
POWER_SPEF ?=
POWER_OUT ?= $(CHECKS_DIR)/power/synth
POWER_SUMMARY ?=
POWER_RUN ?=
POWER_ARGS ?=

.PHONY: power_check power_check_bad

# the routed run: make power_check POWER_NETLIST=<final netlist> POWER_SPEF=<spef> POWER_OUT=$(CHECKS_DIR)/power/routed
power_check:
	$(PYTHON) scripts/power/check_power.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
		--out $(POWER_OUT) $(if $(POWER_SUMMARY),--summary $(POWER_SUMMARY) --run-name "$(POWER_RUN)") $(POWER_ARGS)

# The full-seg run given as the idle and one-segment runs too must fail both
# ratios (exit status 1), and a missing parasitics file must stop the check
# (exit status 2).
POWER_BAD_DIR = $(CHECKS_DIR)/power_bad
power_check_bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)
	$(PYTHON) scripts/power/check_power.py --netlist $(POWER_NETLIST) --runs full=workload,oneseg=workload,idle=workload \
		--activity-dir $(POWER_BAD_DIR)/activity --out $(POWER_BAD_DIR)/ratio > $(POWER_BAD_DIR)/ratio.log; \
	status=$$?; cat $(POWER_BAD_DIR)/ratio.log; \
	if [ $$status -ne 1 ] || ! grep -q 'of full-seg, above 15%' $(POWER_BAD_DIR)/ratio.log; then \
		echo "power_check_bad: expected a failure on the ratios, got status $$status"; exit 1; \
	fi
	$(PYTHON) scripts/power/check_power.py --netlist $(POWER_NETLIST) --spef $(POWER_BAD_DIR)/missing.spef \
		--activity-dir $(POWER_BAD_DIR)/activity --reuse-activity --out $(POWER_BAD_DIR)/missing > $(POWER_BAD_DIR)/missing.log; \
	status=$$?; cat $(POWER_BAD_DIR)/missing.log; \
	if [ $$status -ne 2 ]; then \
		echo "power_check_bad: expected a stop on the missing parasitics, got status $$status"; exit 1; \
	fi
	@echo "power_check_bad: failed as expected"
