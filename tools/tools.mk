# Synthesis, layout, simulation and equivalence commands

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# $(call synthesize,top,netlist,reports,libs,lefs,sources,sdc,blackboxes,sdc_helpers,stages)
synthesize = $(SYNTH_TOOL) tools/synth.tcl threads $(THREADS) top $(1) netlist $(2) reports $(3) \
	libs "$(4)" lef "$(5)" files "$(6)" sdc "$(7)" blackbox "$(8)" sdc_dir "$(9)" stages "$(10)"

# $(call layout,script,log)
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

tool_versions = $(foreach tool,$(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL),$(shell $(tool) --version 2>/dev/null | head -1))

# Equivalence: the RTL as a flat reference, a job that the netlist's inner stages of synthesis guide,
# and the check itself, which refuses linked paths and inputs in its working folder. So it runs in
# the real folder, with every input in in/ below it.
# $(call equivalence_reference,top,reference,libs,sources,blackboxes,removed_outputs)
equivalence_reference = $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(3)) \
	$(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) --findings $(2).found -o $(2) $(4)

# $(call equivalence_job,top,libs,clocks,constants,budget_s,golden_x)
# The pulse rule is off at both levels, because the top has two clocks and because the kit has no
# flop with a set, so a register that resets to 1 holds its complement and finds no partner.
comma := ,
space := $(subst ,, )
quoted_list = [$(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))]
zero_map = {$(subst :0,: 0,$(subst $(space),$(comma) ,$(strip $(foreach item,$(1),$(item):0))))}
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: $(call quoted_list,$(2))" \
	"mode: replace" \
	"golden_x: $(6)" \
	"coarse_cells: true" \
	"clock: $(call quoted_list,$(3))" \
	"control_rule: off" \
	"constants: $(call zero_map,$(4))" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(5)" \
	"report_json: report.json" \
	"log_file: check.log"

# Findings of the reference that let an x of it take any value in the job
# $(call reference_unknowns,reference)
reference_unknowns = grep -E '^(x|undriven|full_case|parallel_case) ' $(1).found

# $(call prove,folder,log): exit 0 with the verdict EQUIVALENT is the only pass; 2 (no answer) can
# hide a real fault
prove = cd "$$(realpath $(1))" && { $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1; status=$$?; \
	grep -h "Verdict" $(2) || tail -5 $(2); [ $$status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" $(2); }

# Four-state netlist simulation with the kit's cell models, without delays
# $(call simulate_netlist,top,sources,models,plusargs)
simulate_netlist = $(SIM_TOOL) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads $(THREADS) \
	--seed 1 --top $(1) $(2) $(addprefix -v ,$(3)) $(4)

# The same run, which also writes the switching activity of one scope as SAIF
# $(call simulate_activity,top,sources,models,plusargs,saif,scope)
simulate_activity = $(call simulate_netlist,$(1),$(2),$(3),$(4)) --activity $(5) --activity-scope $(6)
