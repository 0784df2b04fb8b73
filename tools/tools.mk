# Tool commands: gatesyn synthesizes, laypnr places and routes, eqcheck proves the netlist against the RTL.
# flow/flow.mk calls these through SYNTH_RUN, PNR_RUN and EQUIV_RUN only.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# synthesis: tools/synth.tcl reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_MACROS and SYNTH_PARAMS
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# layout: each stage is a Tcl script of OpenROAD commands
PNR_RUN = $(LAYPNR) -exit

# equivalence: reference from the RTL, then the job file written by the rule below
EQUIV_REF = $(GATESYN) ref
EQUIV_RUN = $(EQCHECK) --config

# versions, for tools/README.rst
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# Equivalence of the placed netlist with the RTL, scan held off. eqcheck refuses paths through links and inputs in
# its working folder, so it runs in the real folder with the inputs one below.
DESIGN ?= armavir_rte
FLOW_BUILD ?= build/$(DESIGN)
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equiv
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBS = $(foreach tag,LVT SLVT,$(foreach group,INVBUF_$(tag)_SS_nldm_220122 SIMPLE_$(tag)_SS_nldm_211120 \
  AO_$(tag)_SS_nldm_211120 OA_$(tag)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(tag)_SS_nldm_220123.lib) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv-placed
equiv-placed: $(FLOW_BUILD)/placed/placed.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(DESIGN) $(if $(INFLIGHT),-G INFLIGHT=$(INFLIGHT)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(FLOW_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_netlist.py $(FLOW_BUILD)/placed/placed.v $(EQUIV_DIR)/in/placed.v scan_out
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 6"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

