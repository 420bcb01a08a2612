# Falcon-RPL simulation checks

PYTHON ?= python3
FLOW_VARIANT ?= base
CHECKS_BUILD = build/checks

# Scan chains come from the latest stitched database, unless SCAN_DB names one
SCAN_RESULTS ?= build/flow/results/asap7/falcon_rpl/$(FLOW_VARIANT)
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_STAGES = 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb
SCAN_DB ?= $(or $(lastword $(wildcard $(addprefix $(SCAN_RESULTS)/,$(SCAN_STAGES)))),$(SCAN_RESULTS)/6_final.odb)
SCAN_BAD_CHAIN = 3
SCAN_BAD_POSITION = 100

.PHONY: check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad scan-bad-chains \
	check-latency check-latency-bad

# Four-state reset
check-four-state:
	$(PYTHON) scripts/four_state.py --build $(CHECKS_BUILD)/four_state

check-four-state-bad:
	@echo "check-four-state-bad: expecting four_state to fail on tests/cases/four_state_lost_reset.patch"
	rm -rf $(CHECKS_BUILD)/four_state_bad
	mkdir -p $(CHECKS_BUILD)/four_state_bad
	cp -r rtl $(CHECKS_BUILD)/four_state_bad/rtl
	patch -s -d $(CHECKS_BUILD)/four_state_bad -p1 < tests/cases/four_state_lost_reset.patch
	@{ $(PYTHON) scripts/four_state.py --rtl $(CHECKS_BUILD)/four_state_bad/rtl --build $(CHECKS_BUILD)/four_state_bad/build; \
		echo $$? > $(CHECKS_BUILD)/four_state_bad/status; } | tee $(CHECKS_BUILD)/four_state_bad/check.log; \
	if [ "$$(cat $(CHECKS_BUILD)/four_state_bad/status)" = 0 ]; then \
		echo "check-four-state-bad: FAIL, the lost reset passed"; exit 1; \
	elif ! grep -q '^  X/Z: out_valid' $(CHECKS_BUILD)/four_state_bad/check.log; then \
		echo "check-four-state-bad: FAIL, four_state failed, but not on out_valid"; exit 1; \
	else echo "check-four-state-bad: PASS, four_state failed as expected"; fi

# Scan shift through every chain
check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_DB) --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/scan_shift

# The bad list is the stitched list with two neighbouring flops swapped. A new stitch
# order makes it stale, so the check also wants that one chain alone to fail.
check-scan-shift-bad:
	@echo "check-scan-shift-bad: expecting scan_shift to fail on tests/cases/scan_bad_chains.txt"
	@mkdir -p $(CHECKS_BUILD)
	@{ $(PYTHON) scripts/scan_shift.py --odb $(SCAN_DB) --chains tests/cases/scan_bad_chains.txt \
		--build $(CHECKS_BUILD)/scan_shift; echo $$? > $(CHECKS_BUILD)/scan_shift_bad.status; } | tee $(CHECKS_BUILD)/scan_shift_bad.log; \
	if [ "$$(cat $(CHECKS_BUILD)/scan_shift_bad.status)" = 0 ]; then \
		echo "check-scan-shift-bad: FAIL, the swapped flops passed"; exit 1; \
	elif ! grep -q '^31 passed, 1 failed$$' $(CHECKS_BUILD)/scan_shift_bad.log \
		|| ! grep -q '^FAIL chain $(SCAN_BAD_CHAIN): .*flop mismatches' $(CHECKS_BUILD)/scan_shift_bad.log; then \
		echo "check-scan-shift-bad: FAIL, not only chain $(SCAN_BAD_CHAIN) failed; if the flow stitched anew, run make scan-bad-chains"; \
		exit 1; \
	else echo "check-scan-shift-bad: PASS, scan_shift failed as expected"; fi

scan-bad-chains: $(SCAN_CHAINS)
	awk -v chain=$(SCAN_BAD_CHAIN) -v first=$(SCAN_BAD_POSITION) ' \
		BEGIN { print "# Chain list of the stitched database with flops " first " and " first + 1 " of chain " chain " swapped."; \
			print "# Written by make scan-bad-chains (tb/checks.mk). scripts/scan_shift.py must fail on it." } \
		/^#/ { next } \
		/^chain / { current = $$2; position = -1; print; next } \
		{ position++ } \
		current == chain && position == first { held = $$0; next } \
		{ print } \
		current == chain && position == first + 1 { print held }' $(SCAN_CHAINS) > tests/cases/scan_bad_chains.txt

# Read-to-egress latency
check-latency:
	$(PYTHON) scripts/latency.py

check-latency-bad:
	@echo "check-latency-bad: expecting latency to fail with a bound of 5 cycles"
	@mkdir -p $(CHECKS_BUILD)
	@{ $(PYTHON) scripts/latency.py --max 5; echo $$? > $(CHECKS_BUILD)/latency_bad.status; } | tee $(CHECKS_BUILD)/latency_bad.log; \
	if [ "$$(cat $(CHECKS_BUILD)/latency_bad.status)" = 0 ]; then \
		echo "check-latency-bad: FAIL, a bound of 5 cycles passed"; exit 1; \
	elif ! grep -q 'above 5$$' $(CHECKS_BUILD)/latency_bad.log; then \
		echo "check-latency-bad: FAIL, latency failed, but not on the bound"; exit 1; \
	else echo "check-latency-bad: PASS, latency failed as expected"; fi
