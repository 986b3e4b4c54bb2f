CHECKS_DIR ?= build/checks
PYTHON ?= python3
ENABLES_JOBS ?= 4
CONES_NETLIST ?= build/synth/isdbt_sync.v

.PHONY: enables_check enables_check_bad cones_check cones_check_bad

# Each unit is proved alone, with its inputs from other units assumed to equal
# the next-cycle values that those units send and prove. The RTL is read as
# synthesis reads it, so that the bench-only checks under SYNTHESIS stay out.
enables_check:
	$(PYTHON) scripts/enables/check_enables.py --jobs $(ENABLES_JOBS) --out $(CHECKS_DIR)/enables

# In one copy the derotator's registered enable loses a term, in the other
# u_fft's next bin_valid loses the one-segment filter. Each must fail its own unit's
# proof (exit status 1) and no other.
ENABLES_BAD_DIR = $(CHECKS_DIR)/enables_bad
enables_check_bad:
	rm -rf $(ENABLES_BAD_DIR)
	mkdir -p $(ENABLES_BAD_DIR)
	for damage in term export; do \
		unit=$$($(PYTHON) scripts/enables/damage_rtl.py $$damage --out $(ENABLES_BAD_DIR)/$$damage/rtl | tail -1) || exit 2; \
		$(PYTHON) scripts/enables/check_enables.py --rtl-dir $(ENABLES_BAD_DIR)/$$damage/rtl --jobs $(ENABLES_JOBS) \
			--out $(ENABLES_BAD_DIR)/$$damage > $(ENABLES_BAD_DIR)/$$damage.log; \
		status=$$?; cat $(ENABLES_BAD_DIR)/$$damage.log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$unit (" $(ENABLES_BAD_DIR)/$$damage.log \
			|| [ $$(grep -c '^FAIL ' $(ENABLES_BAD_DIR)/$$damage.log) -ne 1 ]; then \
			echo "enables_check_bad: expected the $$damage copy to fail $$unit alone, got status $$status"; exit 1; \
		fi; \
	done
	@echo "enables_check_bad: failed as expected"

cones_check:
	$(PYTHON) scripts/enables/check_cones.py $(CONES_NETLIST) --out $(CHECKS_DIR)/cones

# A copy with fft_smp_ready wired into the D cone of the derotator's enable
# flop must fail on it (exit status 1).
CONES_BAD_DIR = $(CHECKS_DIR)/cones_bad
cones_check_bad:
	rm -rf $(CONES_BAD_DIR)
	mkdir -p $(CONES_BAD_DIR)
	$(PYTHON) scripts/enables/damage_netlist.py $(CONES_NETLIST) $(CONES_BAD_DIR)/damaged.v
	$(PYTHON) scripts/enables/check_cones.py $(CONES_BAD_DIR)/damaged.v --out $(CONES_BAD_DIR) \
		> $(CONES_BAD_DIR)/check.log; \
	status=$$?; cat $(CONES_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL u_derot.u_root_gate: .*input ports in its D cone: fft_smp_ready' \
		$(CONES_BAD_DIR)/check.log; then \
		echo "cones_check_bad: expected a failure on the derotator's enable, got status $$status"; exit 1; \
	fi
	@echo "cones_check_bad: failed as expected"
