# The constraints of both modes on the placed layout: every query of the SDC matches something and check_setup
# is clean, judged by the wrapper and the criterion of the layout stages (flow/setup.tcl).

CONSTRAINTS_BUILD = $(CHECKS_BUILD)/constraints
CONSTRAINTS_DB = $(FLOW_BUILD)/placed/placed.odb
CONSTRAINTS_BAD = tests/cases/constraints_bad
CONSTRAINTS_BAD_SDCS = misspelt_port lanes_undelayed

# One session a mode, side by side, then a verdict line a mode and one for the whole. A session that stops, or
# leaves no verdict or no report, fails its mode. Arguments: modes, SDC of $$mode, folder, label
constraints_check = mkdir -p $(3) && rm -f $(3)/*.rpt $(3)/*.log $(3)/*.status; \
  for mode in $(1); do \
    ( env CHECK_DB=$(CONSTRAINTS_DB) CHECK_MODE=$$mode CHECK_SDC=$(2) CHECK_REPORT=$(3)/$$mode.rpt \
      $(PNR_RUN) scripts/check_constraints.tcl > $(3)/$$mode.log 2>&1; echo $$? > $(3)/$$mode.status ) & \
  done; wait; \
  reason=""; for mode in $(1); do \
    log=$(3)/$$mode.log; status=$$(cat $(3)/$$mode.status 2>/dev/null || echo none); \
    verdict=$$(grep -E "^constraints $$mode: (PASS|FAIL)" $$log | tail -1); \
    if [ -z "$$verdict" ]; then verdict="constraints $$mode: FAIL: no verdict, exit $$status, see $$log"; \
    elif [ "$$status" != 0 ]; then case "$$verdict" in \
      *": PASS: "*) verdict="constraints $$mode: FAIL: exit $$status after the check, see $$log";; esac; \
    elif [ ! -f $(3)/$$mode.rpt ]; then verdict="constraints $$mode: FAIL: no check_setup report, see $$log"; fi; \
    echo "$$verdict"; grep "^constraints $$mode: fault: " $$log; \
    case "$$verdict" in *": FAIL: "*) [ -n "$$reason" ] || reason="$$mode: $${verdict\#*: FAIL: }";; esac; \
  done; \
  if [ -z "$$reason" ]; then echo "constraints check $(4): PASS"; else echo "constraints check $(4): FAIL: $$reason"; exit 1; fi

.PHONY: constraints-check constraints-check-bad
constraints-check: $(CONSTRAINTS_DB)
	@$(call constraints_check,func shift,constraints/$(CONFIG_NAME)_$$mode.sdc,$(CONSTRAINTS_BUILD),$(CONFIG_NAME))

# Each bad SDC runs as a mode of its own name, so every one of them must fail with its own lines.
constraints-check-bad: $(CONSTRAINTS_DB)
	@mkdir -p $(CHECKS_BUILD); ( $(call constraints_check,$(CONSTRAINTS_BAD_SDCS),$(CONSTRAINTS_BAD)/$$mode.sdc,$(CONSTRAINTS_BUILD)_bad,$(CONFIG_NAME)) ) \
	  > $(CONSTRAINTS_BUILD)_bad.log 2>&1; \
	  $(call check_expect_failure,$(CONSTRAINTS_BUILD)_bad.log,constraints check,$(CONSTRAINTS_BAD))
