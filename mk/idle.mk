# Idle, BIST-cut and power-up bench on the RTL in the simulator, four-state from an unknown start

# Registers start unknown, as after a real power-up, so a register without reset that drives a
# macro pin or a gate enable shows up here as well as in the netlist simulations. Each run passes
# only when the simulator exits 0 and its last line says so.
IDLE_DIR   ?= build/idle
IDLE_RUNS  ?= idle bist_cut power_up
IDLE_CASES ?= tests/cases
IDLE_FILES  = +incdir+tb $(RTL_FILES) tb/hcfar_tb_load_switch.sv tb/hcfar_idle_tb.sv

.PHONY: sim-idle idle-designs idle-wake

sim-idle:
	@mkdir -p $(IDLE_DIR)
	@rm -f $(IDLE_DIR)/summary.txt
	@for run in $(IDLE_RUNS); do \
	  log=$(IDLE_DIR)/$$run.log; begin=$$(date +%s); \
	  echo "idle bench run $$run, log in $$log"; \
	  $(call simulate_netlist,hcfar_idle_tb,$(IDLE_FILES),$(GATE_MODELS),+test=$$run +cases=$(IDLE_CASES)) \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^(ERROR|FIGURE)|: idle " $$log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |$$)' $$log | tail -1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; tail -3 $$log; fi; \
	  printf '%-9s %-5s %5d s\n' $$run $$verdict $$(( $$(date +%s) - begin )) >> $(IDLE_DIR)/summary.txt; \
	done
	@cat $(IDLE_DIR)/summary.txt
	@! grep -q FAIL $(IDLE_DIR)/summary.txt || { echo "sim-idle: a run failed, logs in $(IDLE_DIR)" >&2; exit 1; }

# The idle designs are the levels' own with the idle bench in place of the locked one.
idle-designs:
	@$(PYTHON) -c 'import json, sys; \
	  pairs = [("design.json", "designs/hcfar_idle.json"), ("designs/hcfar_det.json", "designs/hcfar_det_idle.json")]; \
	  load = lambda path: {key: value for key, value in json.load(open(path)).items() if key != "bench"}; \
	  bad = [idle for level, idle in pairs if load(level) != load(idle)]; \
	  print("\n".join("idle-designs: %s differs from its level beside the bench" % idle for idle in bad) or "idle-designs: both match"); \
	  sys.exit(1 if bad else 0)'

# When each unit gate opens after idle, against the first beat of the next stack (idle run)
idle-wake:
	@mkdir -p $(IDLE_DIR)
	@$(call simulate_netlist,hcfar_idle_tb,$(IDLE_FILES) tb/hcfar_idle_wake.sv,$(GATE_MODELS),+test=idle +cases=$(IDLE_CASES)) \
	  > $(IDLE_DIR)/wake.log 2>&1; status=$$?; grep -E "^WAKE" $(IDLE_DIR)/wake.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |$$)' $(IDLE_DIR)/wake.log | tail -1)" = "BENCH PASS" ] \
	    && [ $$(grep -c "opens" $(IDLE_DIR)/wake.log) -eq 18 ] \
	    || { echo "idle-wake: failed or a gate never opened, log in $(IDLE_DIR)/wake.log" >&2; exit 1; }
