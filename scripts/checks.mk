# The project's own checks of the routed layout, each with a bad case that must fail.
# The scan shift and reset checks run in the simulator and live with its rules.

CHECKS_BUILD ?= build/checks
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# expects the bad case's failure: exit status 1 and every line of its expected.txt in the log
# Arguments: log, check name, case folder
check_expect_failure = status=$$?; if [ $$status -ne 1 ]; then echo "$(2) on its bad case: exit $$status, expected 1"; exit 1; fi; \
  while read -r line; do grep -qF -- "$$line" $(1) || { echo "$(2) on its bad case missed: $$line"; exit 1; }; \
  done < $(3)/expected.txt; echo "$(2): the bad case $(3) fails as expected"

# threshold-voltage share and utilization
.PHONY: vt-share vt-share-bad
vt-share: $(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.v
	@mkdir -p $(CHECKS_BUILD)/vt
	@$(PYTHON) scripts/vt_share.py --netlist $(FLOW_BUILD)/final/final.v --placed $(FLOW_BUILD)/placed/placed.def \
	  --final $(FLOW_BUILD)/final/final.def --lef $(CHECK_LEFS) --report $(CHECKS_BUILD)/vt/vt_share.rpt \
	  > $(CHECKS_BUILD)/vt/vt_share.log; status=$$?; tail -1 $(CHECKS_BUILD)/vt/vt_share.log; exit $$status

VT_BAD = tests/cases/vt_share_bad
vt-share-bad:
	@mkdir -p $(CHECKS_BUILD)/vt
	@$(PYTHON) scripts/vt_share.py --netlist $(VT_BAD)/netlist.v --placed $(VT_BAD)/layout.def --final $(VT_BAD)/layout.def \
	  --lef $(CHECK_LEFS) > $(CHECKS_BUILD)/vt/vt_share_bad.log; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/vt/vt_share_bad.log,vt share,$(VT_BAD))

# Clock insertion, skew and the slew at every pin of the clock tree on the final layout and its parasitics, one timer
# session for each mode and corner, side by side with a thread each. The clock-path transition limit of the mode's
# constraints binds at every corner; the sign-off bar on clock-pin slew applies at the typical one.
CHECK_CORNERS = slow fast typical
CHECK_MODES = func shift
CHECK_SKEW_INPUTS = CHECK_DEF=$(FLOW_BUILD)/final/final.def CHECK_SPEF=$(FLOW_BUILD)/final/final.spef CHECK_THREADS=1

.PHONY: clock-skew clock-skew-bad
clock-skew: $(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.v
	@mkdir -p $(CHECKS_BUILD)/skew
	@rm -f $(CHECKS_BUILD)/skew/*.rpt
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  env $(CHECK_SKEW_INPUTS) CHECK_SDC=constraints/$(CONFIG_NAME)_$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(CHECKS_BUILD)/skew/$${mode}_$$corner.rpt openroad -exit -no_init scripts/clock_skew.tcl \
	    > $(CHECKS_BUILD)/skew/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  name=$${mode}_$$corner; report=$(CHECKS_BUILD)/skew/$$name.rpt; \
	  if [ ! -s $$report ]; then grep -E '^(Error|\[ERROR)' $(CHECKS_BUILD)/skew/$$name.log; \
	    echo "clock skew $$mode $$corner: FAIL: no report, see $(CHECKS_BUILD)/skew/$$name.log"; failed=1; continue; fi; \
	  cat $$report >> $(CHECKS_BUILD)/skew/clock_skew.rpt; echo >> $(CHECKS_BUILD)/skew/clock_skew.rpt; \
	  grep '^fault:' $$report | head -5; tail -1 $$report; tail -1 $$report | grep -q ": PASS:" || failed=1; \
	done; done; exit $$failed

SKEW_BAD = tests/cases/clock_skew_bad
clock-skew-bad: $(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.v
	@mkdir -p $(CHECKS_BUILD)/skew_bad
	@rm -f $(CHECKS_BUILD)/skew_bad/slow.rpt
	@env $(CHECK_SKEW_INPUTS) CHECK_SDC=$(SKEW_BAD)/tight_slew.sdc CHECK_MODE=func CHECK_CORNER=slow CHECK_REPORT=$(CHECKS_BUILD)/skew_bad/slow.rpt \
	  openroad -exit -no_init scripts/clock_skew.tcl > $(CHECKS_BUILD)/skew_bad/slow.log 2>&1 \
	  || { echo "clock skew on its bad case: the timer stopped, see $(CHECKS_BUILD)/skew_bad/slow.log"; exit 1; }
	@if tail -1 $(CHECKS_BUILD)/skew_bad/slow.rpt | grep -q ": FAIL:"; then (exit 1); else (exit 0); fi; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/skew_bad/slow.rpt,clock skew,$(SKEW_BAD))

# Spare cells: counts by kind, cluster places and the largest distance from a register to a usable cluster
# (flow/spares.tcl, doc/spec.rst Spare cells); on the final layout, on the placed one, and on two bad cases: a
# layout without spares, and one with a resized spare, a spare not fixed and a register out of reach.
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
spare_report = $(PYTHON) scripts/spare_report.py --def $(1) --lef $(SPARE_LEFS) --settings $(FLOW_SETTINGS)

.PHONY: spare-report spare-report-placed spare-report-bad
spare-report: $(FLOW_BUILD)/final/final.def
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(call spare_report,$<) --report $(CHECKS_BUILD)/spares/spare_report.rpt > $(CHECKS_BUILD)/spares/spare_report.log; \
	  status=$$?; grep -E '^(spare cells|registers|fault)' $(CHECKS_BUILD)/spares/spare_report.log; \
	  tail -1 $(CHECKS_BUILD)/spares/spare_report.log; exit $$status

spare-report-placed: $(FLOW_BUILD)/placed/placed.odb
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(call spare_report,$(FLOW_BUILD)/placed/placed.def) > $(CHECKS_BUILD)/spares/spare_report_placed.log; \
	  status=$$?; tail -1 $(CHECKS_BUILD)/spares/spare_report_placed.log; exit $$status

# The bad cases are checked with fixed settings, whatever the configuration: the keep-out case, which holds a
# cluster in front of the context table's pin edge, with the compact outline's keep-outs, which follow the table,
# and the others with the shared settings.
spare-report-bad:
	@mkdir -p $(CHECKS_BUILD)/spares
	@for case in spare_report_none spare_report_far; do \
	  $(PYTHON) scripts/spare_report.py --def tests/cases/$$case/layout.def --lef $(SPARE_LEFS) --settings flow/settings.tcl \
	    > $(CHECKS_BUILD)/spares/$$case.log; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/spares/$$case.log,spare report,tests/cases/$$case); \
	done
	@$(PYTHON) scripts/spare_report.py --def tests/cases/spare_report_keepout/layout.def --lef $(SPARE_LEFS) \
	  --settings flow/settings.tcl flow/settings_compact.tcl > $(CHECKS_BUILD)/spares/spare_report_keepout.log; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/spares/spare_report_keepout.log,spare report,tests/cases/spare_report_keepout)

# Count banks' read-modify-write registers within 12 um of their bank's pin edge (doc/spec.rst, Compact outline).
# The compact outline (release 1.6), the 1.1 GHz grade (release 1.8) and the 1.0 GHz block (release 1.10) hold
# them there: the derivative's released layout was made while the scan swap dropped the registers from their
# guides (flow/settings.tcl, scan_swap_keep_groups).
rmw_distance = $(PYTHON) scripts/rmw_distance.py --def $(1) --lef $(CHECK_LEFS) --settings $(FLOW_SETTINGS)
RMW_BAD = tests/cases/rmw_distance_r23
.PHONY: rmw-distance rmw-distance-placed rmw-distance-bad
rmw-distance: $(FLOW_BUILD)/final/final.def
	@mkdir -p $(CHECKS_BUILD)/rmw
	@$(call rmw_distance,$<) --report $(CHECKS_BUILD)/rmw/rmw_distance.rpt > $(CHECKS_BUILD)/rmw/rmw_distance.log; \
	  status=$$?; grep -v '^beyond:' $(CHECKS_BUILD)/rmw/rmw_distance.log | tail -12; exit $$status

rmw-distance-placed: $(FLOW_BUILD)/placed/placed.odb
	@mkdir -p $(CHECKS_BUILD)/rmw
	@$(call rmw_distance,$(FLOW_BUILD)/placed/placed.def) > $(CHECKS_BUILD)/rmw/rmw_distance_placed.log; \
	  status=$$?; tail -2 $(CHECKS_BUILD)/rmw/rmw_distance_placed.log; exit $$status

# the released compact layout of run r23, whose registers stood up to 123 um off their banks
rmw-distance-bad:
	@mkdir -p $(CHECKS_BUILD)/rmw
	@$(PYTHON) scripts/rmw_distance.py --def $(RMW_BAD)/layout.def --lef $(CHECK_LEFS) \
	  --settings flow/settings.tcl flow/settings_compact.tcl > $(CHECKS_BUILD)/rmw/rmw_distance_bad.log; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/rmw/rmw_distance_bad.log,read-modify-write distance,$(RMW_BAD))

RMW_CHECKS = $(if $(DERIVATIVE),,rmw-distance rmw-distance-bad)

# all of the project's own checks and their bad cases
.PHONY: own-checks
own-checks: scan-shift scan-shift-bad reset-x reset-x-bad vt-share vt-share-bad clock-skew clock-skew-bad \
  spare-report spare-report-bad $(RMW_CHECKS)

# Tables of the floorplan record, from the final layout; not a check, so not part of own-checks
FLOORPLAN_RUN ?= r10
.PHONY: floorplan-tables floorplan-tables-bad
floorplan-tables: $(FLOW_BUILD)/final/final.def
	$(PYTHON) scripts/floorplan_tables.py --def $(FLOW_BUILD)/final/final.def --settings flow/settings.tcl \
	  --run $(FLOORPLAN_RUN) --output doc/floorplan_tables.rst

TABLES_BAD = tests/cases/floorplan_tables_bad
floorplan-tables-bad:
	@mkdir -p $(CHECKS_BUILD)/floorplan_tables
	@$(PYTHON) scripts/floorplan_tables.py --def $(TABLES_BAD)/layout.def --settings flow/settings.tcl --run bad \
	  --output $(CHECKS_BUILD)/floorplan_tables/bad.rst > $(CHECKS_BUILD)/floorplan_tables/bad.log 2>&1; \
	  $(call check_expect_failure,$(CHECKS_BUILD)/floorplan_tables/bad.log,floorplan tables,$(TABLES_BAD))

# Interface figures of the SS model beside those of the routed layout, at each interface's worst pin; a report,
# so not part of own-checks
PORTS_WORK = $(FLOW_VIEWS)/work
.PHONY: views-ports
views-ports: $(FLOW_VIEWS)/$(CONFIG_NAME)_SS.lib $(FLOW_BUILD)/final/final.def $(FLOW_BUILD)/final/final.spef
	@mkdir -p $(PORTS_WORK) && rm -f $(PORTS_WORK)/ports_layout.txt
	@PORTS_DEF=$(FLOW_BUILD)/final/final.def PORTS_SPEF=$(FLOW_BUILD)/final/final.spef PORTS_SDC=$(FLOW_FUNC_SDC) \
	  PORTS_WORK=$(PORTS_WORK) PORTS_OUT=$(PORTS_WORK)/ports_layout.txt \
	  openroad -exit -no_init scripts/view_ports.tcl > $(PORTS_WORK)/ports.log 2>&1 \
	  || { tail -20 $(PORTS_WORK)/ports.log; exit 1; }
	@$(PYTHON) scripts/view_ports.py --liberty $(FLOW_VIEWS)/$(CONFIG_NAME)_SS.lib --layout $(PORTS_WORK)/ports_layout.txt \
	  --constraints $(FLOW_FUNC_SDC) --output $(FLOW_VIEWS)/ports.txt

# Worst slack of each interface's port paths at SS and FF, on the final layout with the parasitics of the last
# whole sign-off; a report for the integration notes, so not part of own-checks
PORT_SLACK_SPEF ?= build/signoff/$(CONFIG_NAME)/parasitics
.PHONY: port-slack
port-slack: $(FLOW_BUILD)/final/final.def
	@mkdir -p $(CHECKS_BUILD)/ports
	@for corner in slow fast; do \
	  spef=$(PORT_SLACK_SPEF)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  [ -s $$spef ] || { echo "port slack: no $$spef; run make signoff first"; exit 1; }; \
	  CHECK_CORNER=$$corner CHECK_DEF=$(FLOW_BUILD)/final/final.def CHECK_SPEF=$$spef CHECK_SDC=$(FLOW_FUNC_SDC) \
	    openroad -exit -no_init scripts/port_slack.tcl > $(CHECKS_BUILD)/ports/$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  grep -q '^port slack' $(CHECKS_BUILD)/ports/$$corner.log || { tail -5 $(CHECKS_BUILD)/ports/$$corner.log; exit 1; }; \
	  grep '^port slack' $(CHECKS_BUILD)/ports/$$corner.log; done

# Clock figures for the integration notes at SS and FF, on the final layout with the parasitics of the last whole
# sign-off: the registers' and macro clock pins' insertion delay, the macros' lead, the clock port's load and the
# setup slack at the macro clock gates' enables; a report, so not part of own-checks
.PHONY: macro-clock
macro-clock: $(FLOW_BUILD)/final/final.def
	@mkdir -p $(CHECKS_BUILD)/macro_clock
	@for corner in slow fast; do \
	  spef=$(PORT_SLACK_SPEF)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  [ -s $$spef ] || { echo "macro clock: no $$spef; run make signoff first"; exit 1; }; \
	  CHECK_CORNER=$$corner CHECK_DEF=$(FLOW_BUILD)/final/final.def CHECK_SPEF=$$spef CHECK_SDC=$(FLOW_FUNC_SDC) \
	    openroad -exit -no_init scripts/macro_clock.tcl > $(CHECKS_BUILD)/macro_clock/$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  [ $$(grep -c '^macro clock' $(CHECKS_BUILD)/macro_clock/$$corner.log) -eq 5 ] \
	    || { tail -5 $(CHECKS_BUILD)/macro_clock/$$corner.log; echo "macro clock $$corner: incomplete"; exit 1; }; \
	  grep '^macro clock' $(CHECKS_BUILD)/macro_clock/$$corner.log; done

# Hold-repair cells of the final layout by path class and by the stage that put them in, and, with
# CENSUS_POWER=build/signoff/.../power/instances.tsv, the standard-cell power split; a report, not a check
CENSUS_POWER ?=
CENSUS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
.PHONY: hold-census
hold-census: $(FLOW_BUILD)/final/final.v $(FLOW_BUILD)/cts/cts.odb $(FLOW_BUILD)/grt/grt.odb
	@mkdir -p $(CHECKS_BUILD)/hold
	@$(PYTHON) scripts/hold_census.py --netlist $(FLOW_BUILD)/final/final.v --lef $(CENSUS_LEFS) \
	  --stage cts=$(FLOW_BUILD)/cts/cts.def grt=$(FLOW_BUILD)/grt/grt.def eco=$(FLOW_BUILD)/final/final.def \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) --report $(CHECKS_BUILD)/hold/census.txt

# The hold repair's margin, derived from the global route's estimate against the extracted parasitics at FF on
# the current layout (scripts/hold_margin.py); flow/settings.tcl carries the figure. A report, not a check.
HOLD_MARGIN_RUN ?= current
.PHONY: hold-margin
hold-margin: $(FLOW_BUILD)/grt/grt.odb $(FLOW_BUILD)/fill/fill.odb
	@mkdir -p $(CHECKS_BUILD)/hold
	@HOLD_STAGE=grt HOLD_SPEF=$(FLOW_BUILD)/fill/fill.spef HOLD_OUT=$(CHECKS_BUILD)/hold/slacks.txt \
	  $(PNR_RUN) scripts/hold_margin.tcl > $(CHECKS_BUILD)/hold/margin.log 2>&1 || { tail -20 $(CHECKS_BUILD)/hold/margin.log; exit 1; }
	@$(PYTHON) scripts/hold_margin.py --slacks $(CHECKS_BUILD)/hold/slacks.txt --run $(HOLD_MARGIN_RUN) | tee $(CHECKS_BUILD)/hold/margin.txt

# Global-route usage by layer at the three tightest places of the floorplan, on the final placement routed afresh
# with the flow's track reserve and, as a margin probe, with every layer's reserve GRT_PROBE_POINTS higher;
# a report, not a check
GRT_PROBE_POINTS ?= 5
GRT_RUN ?= current
.PHONY: grt-usage
grt-usage: $(FLOW_BUILD)/eco/eco.odb
	@mkdir -p $(CHECKS_BUILD)/grt
	@for probe in flow:0 probe:$(GRT_PROBE_POINTS); do name=$${probe%:*}; \
	  GRT_STAGE=eco GRT_EXTRA=$${probe#*:} GRT_OUT=$(CHECKS_BUILD)/grt/$$name \
	    $(PNR_RUN) scripts/grt_usage.tcl > $(CHECKS_BUILD)/grt/$$name.log 2>&1 & done; wait
	@for name in flow probe; do \
	  $(PYTHON) scripts/grt_usage.py --folder $(CHECKS_BUILD)/grt/$$name --log $(CHECKS_BUILD)/grt/$$name.log \
	    --label "$(GRT_RUN), $$name reserve" || exit 1; done | tee $(CHECKS_BUILD)/grt/usage.txt

# Worst setup slack by class of path (count-bank read-modify-write, lookup to lanes, retire bitmap, ports) at
# CLASS_STAGE: placed, grt or eco (the final layout with its SPEF); a report, not a check
CLASS_STAGE ?= grt
.PHONY: path-classes
path-classes: $(FLOW_BUILD)/$(CLASS_STAGE)/$(CLASS_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)/paths
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(FLOW_BUILD)/final/final.spef CLASS_OUT=$(CHECKS_BUILD)/paths/$(CLASS_STAGE).txt \
	  $(PNR_RUN) scripts/path_classes.tcl > $(CHECKS_BUILD)/paths/$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/paths/$(CLASS_STAGE).log; exit 1; }
	@cat $(CHECKS_BUILD)/paths/$(CLASS_STAGE).txt
