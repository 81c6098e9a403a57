SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# scripts whose change reruns the step that uses them
SYNTH_TOOL_FILES := tools/synth.tcl
EQUIV_TOOL_FILES := tools/tools.mk tools/equiv.tcl

# synthesis: the script reads its inputs from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one script a run, with the tool's own options in hooks
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# testbench: $(1) sources, $(2) cell models, $(3) include folders, $(4) top, $(5) seed, $(6) plusargs
SIM_RUN = $(SIM) sim $(addprefix -v ,$(2)) $(addprefix -I ,$(3)) $(1) --top $(4) --seed $(5) $(6)
SIM_RANDOM_START = --two-state=random:6 --two-state-module $(TOP)

# gate-level simulation of a netlist: the scripts fill in @FILES@ and @TOP@
GATE_SIM = $(SIM) sim -nospecify -f @FILES@ --top @TOP@ --seed 1

# equivalence: $(1) folder, $(2) netlist, $(3) synthesis stages
# The job runs in the resolved folder, because the checker refuses paths
# through a link and inputs in its own folder.
define EQUIV_RECIPE
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@EQUIV_THREADS=$(PNR_THREADS) tclsh tools/equiv.tcl $(1) $(2) $(3) $(TOP) $(CELL_LIBS) $(MACRO_LIBS)
	@cd $$(realpath $(1)) && $(PIN) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict run.log; \
	  if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# the synthesis log's lines on cells, area, slack and the latest path
SYNTH_SUMMARY = grep -h -e 'FLOW-04[0-6]' $(1) | sed -e 's/^Note: //'

# a constraint that names nothing stops the flow
SYNTH_SDC_CHECK = ! grep -h 'SDC-002' $(1)

# registers and compare points that differ between two synthesized netlists: $(1) folder, $(2) before, $(3) after
ECO_DIFF_RECIPE = ECO_DIFF_THREADS=$(PNR_THREADS) $(PIN) python3 tools/eco_diff.py $(1) $(2) $(3) $(TOP) \
  $(CELL_LIBS) $(MACRO_LIBS)
