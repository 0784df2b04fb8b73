# armavir_rte: RTL to GDS, the bench, the protocol models and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/armavir_rte.toml

.PHONY: all ci test signoff model clean
all: final

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk

# sign-off checks that need only the sources
signoff-sources:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/sources

# constraints and taps on the placed layout
signoff-early: $(FLOW_BUILD)/placed/placed.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/placed/placed.def --out build/signoff/early

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# what CI runs on every landing
ci: signoff-sources model-test placed floorplan-check floorplan-check-bad spare-report-placed spare-report-bad equiv-placed \
  signoff-early

test: ci

# The whole sign-off, from a clean checkout to GDS. own-checks comes from scripts/checks.mk, the project's own
# checks on the final layout; without it this target stops rather than skip them. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views floorplan-check own-checks sim-latency-routed
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/armavir_rte build/signoff build/sim
