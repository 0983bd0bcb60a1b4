# Memory BIST on the final netlists

# The clean run must pass, and every run with a fault (a held read-data bit, a
# coupling fault or two aliased words) must end with exactly the fail bits of
# the macros that hold it. The netlists of
# BIST_STAGE are built first, unless BIST_NETLISTS names the top's and DET's.
BIST_STAGE    ?= eco
BIST_NETLISTS ?=
BIST_DIR      ?= $(SIM_DIR)/bist
BIST_RUNS     ?= none tile statistics label_store parent_a parent_b \
                 coupling_tile coupling_label_store coupling_parent \
                 alias_tile alias_label_store alias_parent
bist_top       = $(or $(word 1,$(BIST_NETLISTS)),$(TOP_BUILD)/$(BIST_STAGE).v)
bist_det       = $(or $(word 2,$(BIST_NETLISTS)),$(FLOW_BUILD)/hcfar_det/$(BIST_STAGE).v)
bist_build     = $(if $(filter synth,$(BIST_STAGE)),synth,netlist STAGE=$(BIST_STAGE))

.PHONY: sim-bist

sim-bist:
ifeq ($(strip $(BIST_NETLISTS)),)
	@$(MAKE) --no-print-directory $(bist_build) LEVEL=hcfar_det
	@$(MAKE) --no-print-directory $(call top_netlist,$(BIST_STAGE)) LEVEL=hcfar
endif
	@for file in $(bist_top) $(bist_det); do test -f $$file || { echo "sim-bist: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(BIST_DIR)
	@rm -f $(BIST_DIR)/summary.txt
	@for run in $(BIST_RUNS); do \
	  log=$(BIST_DIR)/bist_$$run.log; \
	  echo "BIST with fault $$run on $(bist_top) and $(bist_det), log in $$log"; \
	  $(call simulate_netlist,hcfar_bist_tb,tb/hcfar_tb_load_switch.sv tb/hcfar_bist_tb.sv $(bist_top) $(bist_det),$(GATE_MODELS),+fault=$$run) \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^ERROR|held|released" $$log; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; tail -5 $$log; fi; \
	  echo "bist $$run $$verdict" >> $(BIST_DIR)/summary.txt; \
	done
	@cat $(BIST_DIR)/summary.txt
	@test $$(grep -c " pass$$" $(BIST_DIR)/summary.txt) -eq $(words $(BIST_RUNS)) \
	  || { echo "sim-bist: a BIST run failed, logs in $(BIST_DIR)" >&2; exit 1; }
