# STATUS.DRAINED and BIST across aresetn and a stop, on the RTL in the simulator, four-state from an unknown start

# Each run passes only when the simulator exits 0 and its last line says so. sim-drained-before runs
# the issue run on release 3.0's RTL, where it must fail at the FACTOR write that was accepted
# before DET's drained word.
DRAINED_DIR    ?= build/drained
DRAINED_RUNS   ?= issue orders bist_pulse
DRAINED_CASES  ?= tests/cases
DRAINED_BENCH   = +incdir+tb tb/hcfar_tb_load_switch.sv tb/hcfar_drained_tb.sv
DRAINED_BEFORE ?= ed38f50
DRAINED_BEFORE_FAILURE := FACTOR write of 00000400 accepted before DET's drained word

.PHONY: sim-drained sim-drained-before

sim-drained:
	@mkdir -p $(DRAINED_DIR)
	@rm -f $(DRAINED_DIR)/summary.txt
	@for run in $(DRAINED_RUNS); do \
	  log=$(DRAINED_DIR)/$$run.log; begin=$$(date +%s); \
	  echo "drained bench run $$run, log in $$log"; \
	  $(call simulate_netlist,hcfar_drained_tb,$(RTL_FILES) $(DRAINED_BENCH),$(GATE_MODELS),+test=$$run +cases=$(DRAINED_CASES)) \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^ERROR|: (orders|[0-9]+ ns aresetn pulse: ENABLE)|in BIST: cut" $$log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |$$)' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; tail -3 $$log; fi; \
	  printf '%-10s %-5s %5d s\n' $$run $$verdict $$(( $$(date +%s) - begin )) >> $(DRAINED_DIR)/summary.txt; \
	done
	@cat $(DRAINED_DIR)/summary.txt
	@! grep -q FAIL $(DRAINED_DIR)/summary.txt || { echo "sim-drained: a run failed, logs in $(DRAINED_DIR)" >&2; exit 1; }

# The copy holds every file of rtl/ at that commit, the package first as in RTL_FILES.
BEFORE_RTL := $(DRAINED_DIR)/before/rtl

sim-drained-before:
	@rm -rf $(BEFORE_RTL)
	@mkdir -p $(BEFORE_RTL)
	@files=$$(git ls-tree --name-only $(DRAINED_BEFORE) rtl/) && [ -n "$$files" ] \
	  || { echo "sim-drained-before: no RTL at $(DRAINED_BEFORE)" >&2; exit 1; }; \
	for file in $$files; do git show $(DRAINED_BEFORE):$$file > $(BEFORE_RTL)/$$(basename $$file) || exit 1; done
	@log=$(DRAINED_DIR)/before_issue.log; begin=$$(date +%s); \
	  echo "drained bench run issue on the RTL of $(DRAINED_BEFORE), log in $$log"; \
	  sources="$(BEFORE_RTL)/hcfar_pkg.sv $$(ls $(BEFORE_RTL)/*.sv | grep -v '/hcfar_pkg.sv$$')"; \
	  $(call simulate_netlist,hcfar_drained_tb,$$sources $(DRAINED_BENCH),$(GATE_MODELS),+test=issue +cases=$(DRAINED_CASES)) \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^ERROR" $$log | head -8; tail -1 $$log; \
	  echo "exit $$status after $$(( $$(date +%s) - begin )) s"; \
	  if [ "$$(grep -vE '^(- |$$)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "sim-drained-before: the bench passed on $(DRAINED_BEFORE)" >&2; exit 1; fi; \
	  grep -qF "$(DRAINED_BEFORE_FAILURE)" $$log && grep -q "^BENCH FAIL issue" $$log \
	    || { echo "sim-drained-before: the bench did not fail at the expected check" >&2; exit 1; }; \
	  echo "sim-drained-before: failed as expected on $(DRAINED_BEFORE) ($(DRAINED_BEFORE_FAILURE))"

# Copies of rtl/ without the reset of one of the two flops that pass ENABLE and the BIST request to
# DET. Each copy runs the one run named for it, which must end with the bench's own failure line and
# the failure named. The line "REGISTER <= 1'b0;" must be in apb_regs.sv's reset branch exactly once.
DRAINED_MUTANTS_DIR ?= $(DRAINED_DIR)/mutants
DRAINED_MUTANTS     ?= bist_seen enable_seen

DRAINED_MUTANT_RUN_bist_seen       := bist_pulse
DRAINED_MUTANT_FAILURE_bist_seen   := STATUS.BIST_DONE reads 1
DRAINED_MUTANT_RUN_enable_seen     := issue
DRAINED_MUTANT_FAILURE_enable_seen := irq high before the drained word could come

.PHONY: sim-drained-mutants $(DRAINED_MUTANTS:%=drained-mutant-%)

sim-drained-mutants: $(DRAINED_MUTANTS:%=drained-mutant-%)
	@cat $(DRAINED_MUTANTS:%=$(DRAINED_MUTANTS_DIR)/%/verdict.txt)

$(DRAINED_MUTANTS:%=drained-mutant-%): drained-mutant-%:
	@dir=$(DRAINED_MUTANTS_DIR)/$*; line="      $* <= 1'b0;"; run=$(DRAINED_MUTANT_RUN_$*); \
	  rm -rf $$dir && mkdir -p $$dir/rtl; \
	  [ -n "$$run" ] || { echo "drained-mutant-$*: no run named for $*" >&2; exit 1; }; \
	  [ "$$(grep -cxF "$$line" rtl/apb_regs.sv)" = 1 ] \
	    || { echo "drained-mutant-$*: the reset of $* is not in rtl/apb_regs.sv exactly once" >&2; exit 1; }; \
	  cp rtl/*.sv $$dir/rtl/ && grep -vxF "$$line" rtl/apb_regs.sv > $$dir/rtl/apb_regs.sv || exit 1; \
	  log=$$dir/$$run.log; begin=$$(date +%s); \
	  echo "drained bench run $$run on a copy of rtl/ with $* unreset, log in $$log"; \
	  sources="$$dir/rtl/hcfar_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/hcfar_pkg.sv$$')"; \
	  $(call simulate_netlist,hcfar_drained_tb,$$sources $(DRAINED_BENCH),$(GATE_MODELS),+test=$$run +cases=$(DRAINED_CASES)) \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^ERROR" $$log | head -4; \
	  last=$$(grep -vE '^(- |$$)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && grep -qF "$(DRAINED_MUTANT_FAILURE_$*)" $$log && [ "$${last#BENCH FAIL $$run:}" != "$$last" ]; \
	  then verdict=killed; else verdict="NOT KILLED (exit $$status, last line: $$last)"; fi; \
	  echo "drained-mutant-$* ($* unreset, run $$run): $$verdict, $$(( $$(date +%s) - begin )) s" | tee $$dir/verdict.txt; \
	  [ "$$verdict" = killed ] \
	    || { echo "drained-mutant-$*: the copy did not fail at '$(DRAINED_MUTANT_FAILURE_$*)', log in $$log" >&2; exit 1; }
