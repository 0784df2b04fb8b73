# armavir_rte: RTL to GDS, the bench, the protocol models and sign-off

SHELL := /bin/bash
PYTHON ?= python3

# Configuration: the 1.0 GHz block by default. GRADE=1100mhz builds and signs off the 1.1 GHz speed grade (doc/spec.rst,
# Speed grades) from the same RTL, with its own constraints, settings overlay and build folder. DERIVATIVE=inflight16
# builds the derivative with 16 segments in flight per context (doc/spec.rst, Derivative inflight16): the same RTL
# elaborated at INFLIGHT 16, in its own outline, with its own pin order, settings overlay, constraints and layout.
# OUTLINE=compact builds the 1.0 GHz block in the compact outline (doc/spec.rst, Compact outline): the same RTL,
# constraints, pin edges and port timing, with its own floorplan, pin order, settings overlay and layout.
GRADE ?=
DERIVATIVE ?=
OUTLINE ?=
GRADES := 1100mhz
DERIVATIVES := inflight16
OUTLINES := compact
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown GRADE $(GRADE); the grades are $(GRADES))
endif
endif
ifneq ($(DERIVATIVE),)
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error unknown DERIVATIVE $(DERIVATIVE); the derivatives are $(DERIVATIVES))
endif
ifneq ($(GRADE),)
$(error GRADE and DERIVATIVE name two configurations; give one)
endif
endif
ifneq ($(OUTLINE),)
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error unknown OUTLINE $(OUTLINE); the outlines are $(OUTLINES))
endif
ifneq ($(GRADE)$(DERIVATIVE),)
$(error OUTLINE names a configuration of its own; give it without GRADE or DERIVATIVE)
endif
endif
# the configuration's suffix: a grade's, a derivative's or an outline's name, empty for the 1.0 GHz block
VARIANT := $(GRADE)$(DERIVATIVE)$(OUTLINE)
CONFIG_NAME := armavir_rte$(if $(VARIANT),_$(VARIANT))
CONFIG := signoff/$(CONFIG_NAME).toml
FLOW_BUILD := build/$(CONFIG_NAME)
CHECKS_BUILD := build/checks$(if $(VARIANT),_$(VARIANT))
SIGNOFF_BUILD := build/signoff/$(CONFIG_NAME)
# segments in flight per context, and the macro masters that the elaboration holds
INFLIGHT := $(if $(DERIVATIVE),16,8)
FLOW_MACROS := fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64$(if $(DERIVATIVE), fakeregfile_128x64)
export FLOW_MACROS
# the func clock in ns, from the configuration's constraints, for the bench runs and the grade's design description
CLOCK_PERIOD_NS := $(shell awk '$$1 == "create_clock" { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000 }' \
  constraints/$(CONFIG_NAME)_func.sdc)

.PHONY: all ci ci-block ci-grade ci-derivative ci-outline test signoff signoff-bench model clean
all: final

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/constraints.mk
include scripts/pictures.mk

# A grade's or a derivative's design description is the block's with its own clock and constraints; the
# derivative's also defines ARMAVIR_RTE_INFLIGHT as 16 (rtl/armavir_rte.sv) and lists the 128x64 register file
# among its macros.
SIGNOFF_DESIGN = $(if $(VARIANT),$(FLOW_BUILD)/design.json,design.json)
$(FLOW_BUILD)/design.json: design.json constraints/$(CONFIG_NAME)_func.sdc Makefile
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; d = json.load(open('design.json')); \
	  [c.update(period_ns=$(CLOCK_PERIOD_NS), target_ns=$(CLOCK_PERIOD_NS)) for c in d['clocks'] if c['port'] == 'clk']; \
	  d['flow']['sdc'] = ['constraints/$(CONFIG_NAME)_func.sdc']; \
	  $(if $(DERIVATIVE),d['defines'] = {'ARMAVIR_RTE_INFLIGHT': '$(INFLIGHT)'}; d['macros'] = '$(FLOW_MACROS)'.split();) \
	  json.dump(d, open('$@', 'w'), indent=2)"

# sign-off checks that need only the sources
signoff-sources: $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_BUILD)_sources

# constraints and taps on the placed layout
signoff-early: $(FLOW_BUILD)/placed/placed.odb $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) --early $(FLOW_BUILD)/placed/placed.def --out $(SIGNOFF_BUILD)_early

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# the locked limits and bench, and the configuration's design description
signoff-design: $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) --only lock,design --out $(SIGNOFF_BUILD)_design

# the locked limits, the design description and the bench
signoff-bench: $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_BUILD)_bench

# What CI runs on every landing: the 1.0 GHz block's sources, flow to placement, checks and read-modify-write
# distance; the grade's lock, constraints, flow to placement and read-modify-write distance; the derivative's
# bench, constraints and flow to placement; the compact outline's lock, constraints, flow to placement, floorplan
# checks and equivalence. The four
# build folders are apart, so the four runs go side by side, each into its own log under build/ci/, printed when
# all have ended.
CI_RUNS = ci-block GRADE=1100mhz:ci-grade DERIVATIVE=inflight16:ci-derivative OUTLINE=compact:ci-outline
ci:
	@mkdir -p build/ci; pids=""; \
	for run in $(CI_RUNS); do \
	  $(MAKE) $$(echo $$run | tr ':' ' ') > build/ci/$${run##*:}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(CI_RUNS); do echo "== $${run##*:}"; cat build/ci/$${run##*:}.log; done; \
	[ $$failed -eq 0 ] || { echo "ci: a run failed"; exit 1; }

ci-block: signoff-sources model-test placed floorplan-check floorplan-check-bad spare-report-placed spare-report-bad \
  equiv-placed constraints-check constraints-check-bad rmw-distance-placed signoff-early

ci-grade: signoff-design placed constraints-check floorplan-check spare-report-placed equiv-placed rmw-distance-placed \
  signoff-early

ci-derivative: signoff-bench placed constraints-check floorplan-check floorplan-check-bad spare-report-placed equiv-placed \
  signoff-early

ci-outline: signoff-design placed constraints-check floorplan-check floorplan-check-bad spare-report-placed equiv-placed \
  rmw-distance-placed rmw-distance-bad congestion-picture-bad signoff-early

test: ci

# The whole sign-off, from a clean checkout to GDS. own-checks comes from scripts/checks.mk, the project's own
# checks on the final layout; without it this target stops rather than skip them. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views floorplan-check constraints-check own-checks sim-latency-routed $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/armavir_rte build/armavir_rte_1100mhz build/armavir_rte_inflight16 build/armavir_rte_compact build/signoff build/sim
