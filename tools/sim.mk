# simulator rules: the bench on the RTL, one run at a time or all of them

SIM_TESTS ?= $(shell $(PYTHON) scripts/bench_runs.py design.json)
SIM_SEED ?= 1

sim-%:
	@mkdir -p build/sim
	poppy sim -f tb/bench.f --top armavir_rte_tb --seed $(SIM_SEED) +test=$* +period_ns=1 > build/sim/$*.log 2>&1; \
	  status=$$?; tail -3 build/sim/$*.log; exit $$status

sim: $(addprefix sim-,$(SIM_TESTS))
