# aresetn falling inside a pclk edge's window, on the top's synthesized netlist

# The strip's flops and clock gates run as the models in tb/unit/sampling_cells.sv, which pick the
# input from before the bench's marker or the present one at an edge just after it. DET runs from
# its RTL. sim-aresetn runs both runs on rtl/, and sim-aresetn-before on release 3.0's RTL, where
# each run must fail at its own checks.
ARESETN_DIR      ?= build/aresetn
ARESETN_RUNS     := stopping capture
ARESETN_TRIALS   ?= 64
ARESETN_SEED     ?= 1
ARESETN_THREADS  ?= 4
ARESETN_RELEASE  := ed38f50
ARESETN_MODELLED := sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_slgcp_1

# The lines by which each run fails at its checks
ARESETN_FAULT_stopping := ^ERROR .*: stopping trial [0-9]+: (sequencer went|clamps closed at|CTRL reads|STATUS reads|IRQ_STATUS reads|configuration write refused)
ARESETN_FAULT_capture  := ^ERROR .*: capture trial [0-9]+: the registers hold part of the status word

.PHONY: sim-aresetn sim-aresetn-before aresetn-synth-now aresetn-synth-before

# Netlists of the top, DET a black box: one from rtl/, one from release 3.0's files. Each is the
# flow's synthesis in a FLOW_BUILD of its own, redone when its stamp changes.
ARESETN_NETLIST_now    := $(ARESETN_DIR)/now/flow/hcfar/synth.v
ARESETN_NETLIST_before := $(ARESETN_DIR)/before/flow/hcfar/synth.v

aresetn-synth-now:
	@$(MAKE) --no-print-directory synth LEVEL=hcfar FLOW_BUILD=$(ARESETN_DIR)/now/flow RTL_DIR=$(RTL_DIR) \
	  THREADS=$(ARESETN_THREADS)

aresetn-synth-before:
	@mkdir -p $(ARESETN_DIR)/before/rtl
	@for file in $$(git ls-tree --name-only $(ARESETN_RELEASE) rtl/); do \
	  git show $(ARESETN_RELEASE):$$file > $(ARESETN_DIR)/before/$$file.tmp && \
	  { cmp -s $(ARESETN_DIR)/before/$$file.tmp $(ARESETN_DIR)/before/$$file || cp $(ARESETN_DIR)/before/$$file.tmp $(ARESETN_DIR)/before/$$file; } \
	  && rm $(ARESETN_DIR)/before/$$file.tmp || exit 1; \
	done
	@$(MAKE) --no-print-directory synth LEVEL=hcfar FLOW_BUILD=$(ARESETN_DIR)/before/flow \
	  RTL_DIR=$(ARESETN_DIR)/before/rtl THREADS=$(ARESETN_THREADS)

# $(call aresetn_det_rtl,rtl_dir): DET's sources, the package first
aresetn_det_rtl = $(1)/hcfar_pkg.sv $(filter-out $(1)/hcfar_pkg.sv $(1)/hcfar.sv,$(sort $(wildcard $(1)/*.sv)))

# $(call aresetn_cells,netlist): every sequential kit cell must have its model
aresetn_cells = test -s $(1) || { echo "aresetn: no netlist $(1)" >&2; exit 1; }; \
	cells=$$(awk '$$1 ~ /^sg13g2_(s?df|dl[hl]|s?lgcp)/ { print $$1 }' $(1) | sort -u); \
	echo "sequential cells in $(1): $$(echo $$cells)"; \
	[ -n "$$cells" ] || { echo "aresetn: no sequential cell in $(1)" >&2; exit 1; }; \
	for cell in $$cells; do \
	  echo " $(ARESETN_MODELLED) " | grep -q " $$cell " || { echo "aresetn: $$cell has no sampling model" >&2; exit 1; }; \
	done

# $(call aresetn_run,name,rtl_dir,run): one run, its log in ARESETN_DIR/name/run.log
aresetn_run = $(call simulate_netlist,hcfar_aresetn_tb,+incdir+tb tb/unit/sampling_cells.sv $(call aresetn_det_rtl,$(2)) \
	tb/hcfar_tb_load_switch.sv tb/hcfar_aresetn_tb.sv $(ARESETN_NETLIST_$(1)),$(GATE_MODELS), \
	+test=$(3) +trials=$(ARESETN_TRIALS) +sample_seed=$(ARESETN_SEED) +cases=tests/cases) \
	> $(ARESETN_DIR)/$(1)/$(3).log 2>&1

aresetn_last_line = grep -vE '^(- |$$)' $(1) | tail -1

# $(call aresetn_pass,run): the run on rtl/, which passes on BENCH PASS and exit 0 alone
define aresetn_pass
	@log=$(ARESETN_DIR)/now/$(1).log; begin=$$(date +%s); \
	  echo "aresetn run $(1), log in $$log"; \
	  $(call aresetn_run,now,$(RTL_DIR),$(1)); status=$$?; \
	  grep -E "^ERROR" $$log | head -20; grep -E "^[0-9.]+ ns: $(1): " $$log; \
	  if [ $$status -eq 0 ] && [ "$$($(call aresetn_last_line,$$log))" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; tail -3 $$log; fi; \
	  printf '%-9s %-5s %5d s\n' $(1) $$verdict $$(( $$(date +%s) - begin )) >> $(ARESETN_DIR)/now/summary.txt

endef

# $(call aresetn_fail,run): the run on release 3.0, which must end in BENCH FAIL with at least one
# of its own fault lines. The bench reports a failure in its last line alone, and the simulator
# exits 0 then too. A run that passes, stops on the watchdog or does not build fails the target.
define aresetn_fail
	@log=$(ARESETN_DIR)/before/$(1).log; begin=$$(date +%s); \
	  echo "aresetn run $(1) on release 3.0, log in $$log"; \
	  $(call aresetn_run,before,$(ARESETN_DIR)/before/rtl,$(1)); \
	  faults=$$(grep -cE '$(ARESETN_FAULT_$(1))' $$log); \
	  grep -E '$(ARESETN_FAULT_$(1))' $$log | head -5; grep -E "^[0-9.]+ ns: $(1): " $$log; \
	  if [ $$faults -gt 0 ] && $(call aresetn_last_line,$$log) | grep -q "^BENCH FAIL" \
	    && ! grep -q "watchdog" $$log; then verdict=failed; \
	  else verdict=NOT-FAILED; tail -3 $$log; fi; \
	  printf '%-9s %-10s %3d faults %5d s\n' $(1) $$verdict $$faults $$(( $$(date +%s) - begin )) \
	    >> $(ARESETN_DIR)/before/summary.txt

endef

sim-aresetn: THREADS = $(ARESETN_THREADS)
sim-aresetn: aresetn-synth-now
	@$(call aresetn_cells,$(ARESETN_NETLIST_now))
	@rm -f $(ARESETN_DIR)/now/summary.txt
	$(foreach run,$(ARESETN_RUNS),$(call aresetn_pass,$(run)))
	@cat $(ARESETN_DIR)/now/summary.txt
	@! grep -q FAIL $(ARESETN_DIR)/now/summary.txt || { echo "sim-aresetn: a run failed, logs in $(ARESETN_DIR)/now" >&2; exit 1; }

sim-aresetn-before: THREADS = $(ARESETN_THREADS)
sim-aresetn-before: aresetn-synth-before
	@$(call aresetn_cells,$(ARESETN_NETLIST_before))
	@rm -f $(ARESETN_DIR)/before/summary.txt
	$(foreach run,$(ARESETN_RUNS),$(call aresetn_fail,$(run)))
	@cat $(ARESETN_DIR)/before/summary.txt
	@! grep -q NOT-FAILED $(ARESETN_DIR)/before/summary.txt \
	  || { echo "sim-aresetn-before: a run did not fail at its checks, logs in $(ARESETN_DIR)/before" >&2; exit 1; }
