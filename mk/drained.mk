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
