# armavir_rte: RTL to GDS, the bench, the protocol models and sign-off

SHELL := /bin/bash
PYTHON ?= python3

# Configuration: the 1.0 GHz block by default; GRADE=1100mhz builds and signs off the 1.1 GHz speed grade
# (doc/spec.rst, Speed grades) from the same RTL, with its own constraints, settings overlay and build folder.
GRADE ?=
GRADES := 1100mhz
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown GRADE $(GRADE); the grades are $(GRADES))
endif
endif
CONFIG_NAME := armavir_rte$(if $(GRADE),_$(GRADE))
CONFIG := signoff/$(CONFIG_NAME).toml
FLOW_BUILD := build/$(CONFIG_NAME)
CHECKS_BUILD := build/checks$(if $(GRADE),_$(GRADE))
SIGNOFF_BUILD := build/signoff/$(CONFIG_NAME)
# the func clock in ns, from the configuration's constraints, for the bench runs and the grade's design description
CLOCK_PERIOD_NS := $(shell awk '$$1 == "create_clock" { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000 }' \
  constraints/$(CONFIG_NAME)_func.sdc)

.PHONY: all ci test signoff model clean
all: final

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/constraints.mk
include scripts/pictures.mk

# A grade's design description is the block's, with the grade's clock as the target and its constraints. The
# bench keeps its 1 ns clock: its register-file models take a read and a write in one whole ns for a collision,
# so under 1 ns most runs fail on collisions that are not there. The bench counts cycles, so its checks are the
# same at either period, and the grade's power workload runs at the grade's period (signoff/armavir_rte_GRADE.toml).
SIGNOFF_DESIGN = $(if $(GRADE),$(FLOW_BUILD)/design.json,design.json)
$(FLOW_BUILD)/design.json: design.json constraints/$(CONFIG_NAME)_func.sdc Makefile
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; d = json.load(open('design.json')); \
	  [c.update(target_ns=$(CLOCK_PERIOD_NS)) for c in d['clocks'] if c['port'] == 'clk']; \
	  d['flow']['sdc'] = ['constraints/$(CONFIG_NAME)_func.sdc']; json.dump(d, open('$@', 'w'), indent=2)"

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

# What CI runs on every landing: the 1.0 GHz block, then the grade's lock, constraints and flow to placement
ci: signoff-sources model-test placed floorplan-check floorplan-check-bad spare-report-placed spare-report-bad equiv-placed \
  constraints-check constraints-check-bad signoff-early
	$(MAKE) GRADE=1100mhz ci-grade

ci-grade: signoff-design placed constraints-check floorplan-check spare-report-placed equiv-placed signoff-early

test: ci

# The whole sign-off, from a clean checkout to GDS. own-checks comes from scripts/checks.mk, the project's own
# checks on the final layout; without it this target stops rather than skip them. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views floorplan-check constraints-check own-checks sim-latency-routed $(SIGNOFF_DESIGN)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/armavir_rte build/armavir_rte_1100mhz build/signoff build/sim
