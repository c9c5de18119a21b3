# The project's own sign-off checks, included from the Makefile

CHECKS := scan-shift xprop utilization slvt layers port-skew rc margins
CHECK_PYTHON ?= python3 -B
CHECK_SCRIPTS := scripts/checks

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

check-scan-shift:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_scan_shift.py

check-xprop:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_xprop.py

check-utilization:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py

check-slvt:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_slvt.py

check-layers:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_layers.py

check-port-skew:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_port_skew.py

check-rc:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_rc.py

check-margins:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_margins.py

# The same check on a damaged input, which it must reject
$(addsuffix -bad,$(addprefix check-,$(CHECKS))): check-%-bad:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_$(subst -,_,$*).py --self-test

# Every check runs even when an earlier one fails, and the target fails if any did
checks:
	@failed=0; for check in $(CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

checks-bad:
	@failed=0; for check in $(CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check-bad || failed=$$((failed + 1)); \
	done; \
	echo "checks-bad: $$failed of $(words $(CHECKS)) damaged inputs were not caught"; \
	test $$failed -eq 0
