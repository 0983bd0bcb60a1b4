# Whole sign-off of both levels with the own checks

# Release 3.0 is an all-layer release: the flow builds both levels from rtl/, each level gets its
# whole sign-off run, flat timing reads those runs' final netlists and parasitics, and the own
# netlist simulations run on the final netlists. The configurations in SIGNOFF_EXTRA (a level's
# power and drop over another activity window, say) then run power and ir alone, each into its
# own folder; a name that starts with hcfar_det is run on DET, any other on the top. With
# ECO=NAME the metal-only change in eco/NAME is applied to the built top, whose sign-off is then
# signoff/hcfar_eco.toml, and the masks and simulations are of the patched top (mk/eco.mk). Every
# step runs, whatever failed before it, and the table of steps and times is in
# build/signoff/steps.txt. A level's step passes on SIGNOFF PASS or OPEN, an extra one on PASS or
# PARTIAL, every other step on exit 0.
SIGNOFF_LEVELS := hcfar_det hcfar
# BIST's power and drop in each of its three groups, and idle DET's in its two windows, at DET and
# at the top
SIGNOFF_EXTRA  ?= $(foreach group,0 1 2,signoff/hcfar_det_bist$(group).toml signoff/hcfar_bist$(group).toml) \
	$(foreach window,0 1,signoff/hcfar_det_idle$(window).toml signoff/hcfar_idle$(window).toml) signoff/hcfar_idle2.toml
SIGNOFF_EXTRA_CHECKS := power,ir
extra_name      = $(basename $(notdir $(1)))
extra_level     = $(if $(filter hcfar_det%,$(call extra_name,$(1))),hcfar_det,hcfar)
SIGNOFF_EXTRA_NAMES := $(foreach config,$(SIGNOFF_EXTRA),$(call extra_name,$(config)))
$(if $(filter $(SIGNOFF_LEVELS),$(SIGNOFF_EXTRA_NAMES)),$(error SIGNOFF_EXTRA names a level's own configuration, whose folder its whole run takes))
# After the whole runs two lanes go side by side: the extra runs (DET's together, then the top's
# together) and the own checks one after another
SIGNOFF_SERIAL := build-hcfar_det build-hcfar $(if $(ECO),metal-eco) $(SIGNOFF_LEVELS:%=signoff-%)
SIGNOFF_EXTRA_DET := $(filter hcfar_det%,$(SIGNOFF_EXTRA_NAMES))
SIGNOFF_EXTRA_TOP := $(filter-out hcfar_det%,$(SIGNOFF_EXTRA_NAMES))
SIGNOFF_CHECKS := $(if $(ECO),eco-masks) flat-timing sim-reset sim-scan poweroff-sim sim-bist
SIGNOFF_STEPS  := $(SIGNOFF_SERIAL) $(SIGNOFF_EXTRA_NAMES:%=extra-%) $(SIGNOFF_CHECKS)
SIGNOFF_LOGS   := $(SIGNOFF_OUT)/logs
SIGNOFF_CONFIG_hcfar_det := signoff/hcfar_det.toml
SIGNOFF_CONFIG_hcfar     := $(if $(ECO),signoff/hcfar_eco.toml,signoff/hcfar.toml)
signoff_options_hcfar_det = -D build=$(FLOW_BUILD)/hcfar_det
signoff_options_hcfar     = -D det=$(FLOW_BUILD)/hcfar_det \
	$(if $(ECO),-D build=$(ECO_B) -D base=$(FLOW_BUILD)/hcfar -D eco=$(ECO_BUILD),-D build=$(FLOW_BUILD)/hcfar)
released_top  = $(if $(ECO),TOP_BUILD=$(ECO_B))
signoff_top   = $(if $(ECO),hcfar (ECO $(ECO)),hcfar)

step_build-hcfar_det   = $(MAKE) --no-print-directory gds views ir LEVEL=hcfar_det
step_build-hcfar       = $(MAKE) --no-print-directory gds ir netlist STAGE=eco LEVEL=hcfar
step_metal-eco         = $(MAKE) --no-print-directory metal-eco
step_signoff-hcfar_det = $(call whole_run,hcfar_det,$(signoff_options_hcfar_det))
step_signoff-hcfar     = $(call whole_run,hcfar,$(signoff_options_hcfar) -D det_report=$(SIGNOFF_OUT)/hcfar_det/report.json)
step_eco-masks         = $(MAKE) --no-print-directory eco-masks
step_flat-timing       = $(MAKE) --no-print-directory flat-timing FLAT_SOURCE_hcfar=signoff FLAT_SOURCE_hcfar_det=signoff
step_sim-reset         = $(MAKE) --no-print-directory sim-reset $(released_top)
step_sim-scan          = $(MAKE) --no-print-directory sim-scan LEVEL=hcfar $(released_top)
step_poweroff-sim      = $(MAKE) --no-print-directory poweroff-sim $(released_top)
step_sim-bist          = $(MAKE) --no-print-directory sim-bist $(released_top)
$(foreach config,$(SIGNOFF_EXTRA),$(eval step_extra-$(call extra_name,$(config)) = $$(call extra_run,$(config))))

# The release bars apply unless SIGNOFF_RELEASE is emptied for a working run: nothing may be open
SIGNOFF_RELEASE ?= --release
signoff_bars     = $(if $(SIGNOFF_RELEASE),with the release bars (--release),without the release bars)

# $(call whole_run,level,options): its verdict is the log's last SIGNOFF line, kept beside the
# output folder, which every run empties first
whole_run = $(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_RELEASE) $(2) \
	> $(SIGNOFF_OUT)/$(1).log 2>&1; status=$$?; tail -25 $(SIGNOFF_OUT)/$(1).log; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$(1).log | tail -1 | cut -d' ' -f2); \
	[ $$status -eq 0 ] && { [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ]; }

# $(call extra_run,config): SIGNOFF PARTIAL is the pass of a run with --only, which the release
# bars refuse
# A top run hcfar_X counts DET with DET's run hcfar_det_X where that is an extra run too. Sign-off
# takes a block's power only from a whole run, so that power goes in as macro_mw, through a
# configuration written beside the run (scripts/det_power_config.py).
extra_det_run = $(filter hcfar_det_$(patsubst hcfar_%,%,$(1)),$(SIGNOFF_EXTRA_DET))
extra_det_report = $(SIGNOFF_OUT)/$(or $(call extra_det_run,$(call extra_name,$(1))),hcfar_det)/report.json
extra_config = $(if $(and $(filter hcfar,$(call extra_level,$(1))),$(call extra_det_run,$(call extra_name,$(1)))),$(SIGNOFF_OUT)/configs/$(notdir $(1)),$(1))
extra_options = $(signoff_options_$(call extra_level,$(1))) $(if $(filter hcfar,$(call extra_level,$(1))),-D det_report=$(call extra_det_report,$(1)))
extra_run = $(if $(filter-out $(1),$(call extra_config,$(1))),$(PYTHON) scripts/det_power_config.py --config $(1) \
	--det-report $(call extra_det_report,$(1)) --out $(call extra_config,$(1)) && ) \
	$(SIGNOFF) run $(call extra_config,$(1)) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(call extra_name,$(1)) \
	--only $(SIGNOFF_EXTRA_CHECKS) $(call extra_options,$(1)) > $(SIGNOFF_OUT)/$(call extra_name,$(1)).log 2>&1; \
	status=$$?; tail -25 $(SIGNOFF_OUT)/$(call extra_name,$(1)).log; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$(call extra_name,$(1)).log | tail -1 | cut -d' ' -f2 | tr -d :); \
	[ $$status -eq 0 ] && { [ "$$verdict" = PARTIAL ] || [ "$$verdict" = PASS ]; }

# A dry run (make -n) records no row, and runs the steps' own make calls, which then only print
dry_run   := $(findstring n,$(firstword -$(MAKEFLAGS)))
make_step  = $(if $(filter $(MAKE),$(firstword $(step_$(1)))),+)

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-step-%) clock-report

$(SIGNOFF_STEPS:%=signoff-step-%): signoff-step-%:
ifeq ($(dry_run),)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "=== $* $$(date '+%F %T'), log in $(SIGNOFF_LOGS)/$*.log"; start=$$(date +%s); \
	  ( $(step_$*) ) > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] || tail -20 $(SIGNOFF_LOGS)/$*.log; \
	  printf '%-22s %-5s %7d s\n' $* $$( [ $$status -eq 0 ] && echo pass || echo FAIL ) $$(( $$(date +%s) - start )) \
	    >> $(SIGNOFF_OUT)/steps.txt; exit $$status
else
	$(call make_step,$*)$(step_$*)
endif

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_OUT)/steps.txt $(SIGNOFF_LEVELS:%=$(SIGNOFF_OUT)/%.log) $(SIGNOFF_EXTRA_NAMES:%=$(SIGNOFF_OUT)/%.log) \
	  $(SIGNOFF_LOGS)/*.log
	@for step in $(SIGNOFF_SERIAL); do $(MAKE) --no-print-directory signoff-step-$$step; done; \
	  ( for step in $(SIGNOFF_EXTRA_DET); do $(MAKE) --no-print-directory signoff-step-extra-$$step & done; wait; \
	    for step in $(SIGNOFF_EXTRA_TOP); do $(MAKE) --no-print-directory signoff-step-extra-$$step & done; wait ) & \
	  ( for step in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory signoff-step-$$step; done ) & \
	  wait; true
	@echo; echo "=== steps"; cat $(SIGNOFF_OUT)/steps.txt
	@echo; echo "=== flat timing"; cat $(FLAT_DIR)/summary.txt 2>/dev/null || echo "no summary"
	@echo; failed=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -sE "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$$level.log | tail -1 | cut -d' ' -f2); \
	    [ $$level = hcfar ] && name="$(signoff_top)" || name=$$level; \
	    echo "$$name: SIGNOFF $${verdict:-none} $(signoff_bars)"; \
	    [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ] || failed=1; \
	  done; \
	  for name in $(SIGNOFF_EXTRA_NAMES); do \
	    verdict=$$(grep -sE "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$$name.log | tail -1 | cut -d' ' -f2 | tr -d :); \
	    echo "$$name: SIGNOFF $${verdict:-none} (--only $(SIGNOFF_EXTRA_CHECKS))"; \
	    [ "$$verdict" = PARTIAL ] || [ "$$verdict" = PASS ] || failed=1; \
	  done; \
	  for step in $(filter-out $(SIGNOFF_LEVELS:%=signoff-%) $(SIGNOFF_EXTRA_NAMES:%=extra-%),$(SIGNOFF_STEPS)); do \
	    result=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(SIGNOFF_OUT)/steps.txt); \
	    echo "$$step: $${result:-FAIL}"; \
	    [ "$$result" = pass ] || failed=1; \
	  done; \
	  exit $$failed

# Clock insertion and skew of both levels at every corner, from sign-off's final netlists and
# parasitics: DET from its own aclk pin, the top with DET inside it from the chip's ports. The
# registers behind each clock gate and those on no gate are also given apart (branches.txt).
CLOCK_DIR     := $(FLOW_BUILD)/clocks
CLOCK_CORNERS ?= slow typ fast
CLOCK_SDC_hcfar_det := $(SDC_hcfar_det)
CLOCK_SDC_hcfar     := $(SDC_hcfar)
clock_inputs = $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level)/layout/final.v \
	$(foreach corner,$(CLOCK_CORNERS),$(SIGNOFF_OUT)/$(level)/parasitics/$(FLAT_SPEF_$(corner)).spef)) \
	$(foreach corner,$(CLOCK_CORNERS),$(FLAT_LIBS_$(corner)))

# $(call clock_session,level,corner)
clock_session = echo "clocks of $(1) at $(2), log in $(CLOCK_DIR)/logs/$(1)_$(2).log"; \
	rm -f $(CLOCK_DIR)/reports/$(1)_$(2).txt; \
	CLOCK_LEVEL=$(1) CORNER=$(2) CLOCK_REPORTS=$(CLOCK_DIR)/reports CLOCK_LIBS="$(FLAT_LIBS_$(2))" \
	CLOCK_TOP_NETLIST=$(SIGNOFF_OUT)/hcfar/layout/final.v CLOCK_DET_NETLIST=$(SIGNOFF_OUT)/hcfar_det/layout/final.v \
	CLOCK_TOP_SPEF=$(SIGNOFF_OUT)/hcfar/parasitics/$(FLAT_SPEF_$(2)).spef \
	CLOCK_DET_SPEF=$(SIGNOFF_OUT)/hcfar_det/parasitics/$(FLAT_SPEF_$(2)).spef CLOCK_SDC=$(CLOCK_SDC_$(1)) \
	$(call layout,flow/clock_report.tcl,$(CLOCK_DIR)/logs/$(1)_$(2).log) > /dev/null 2>&1 \
	  && test -s $(CLOCK_DIR)/reports/$(1)_$(2).txt || { tail -20 $(CLOCK_DIR)/logs/$(1)_$(2).log; exit 1; }; \
	cat $(CLOCK_DIR)/reports/$(1)_$(2).txt >> $(CLOCK_DIR)/summary.txt; \
	cat $(CLOCK_DIR)/reports/$(1)_$(2)_gates.txt >> $(CLOCK_DIR)/branches.txt;

clock-report:
	@mkdir -p $(CLOCK_DIR)/logs
	@for file in $(clock_inputs); do test -f $$file || { echo "clock report: $$file is missing" >&2; exit 1; }; done
	@printf '%-9s %-5s %-5s %6s %7s %7s %7s %7s %6s %s\n' level corner clock flops least mean most skew macro_pins \
	  range > $(CLOCK_DIR)/summary.txt
	@printf '%-9s %-5s %-44s %6s %7s %7s %7s %7s\n' level corner branch flops least mean most skew \
	  > $(CLOCK_DIR)/branches.txt
	@$(foreach level,$(SIGNOFF_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(level),$(corner))))
	@cat $(CLOCK_DIR)/summary.txt
	@echo
	@cat $(CLOCK_DIR)/branches.txt

# The kit's extra DRC rules on each level's GDS, from the flow build in EXTRA_FLOW. The top's run
# takes DET as a black box on DET's whole run (EXTRA_DET_REPORT), which must be of the same GDS.
EXTRA_FLOW       ?= $(FLOW_BUILD)
EXTRA_OUT        ?= $(SIGNOFF_OUT)/extra
EXTRA_DET_REPORT ?= $(SIGNOFF_OUT)/hcfar_det/report.json
extra_options_hcfar_det = -D build=$(EXTRA_FLOW)/hcfar_det
extra_options_hcfar     = -D build=$(EXTRA_FLOW)/hcfar -D det=$(EXTRA_FLOW)/hcfar_det -D det_report=$(EXTRA_DET_REPORT)

.PHONY: extra-drc-hcfar_det extra-drc-hcfar
extra-drc-hcfar_det extra-drc-hcfar: extra-drc-%:
	@mkdir -p $(EXTRA_OUT)
	@$(call signoff_run,signoff/$*_extra.toml --only drc,$(EXTRA_OUT)/$*,$(extra_options_$*))
