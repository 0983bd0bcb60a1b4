# Whole sign-off of both levels with the own checks

# Release 1.3 is a metal-only ECO of release 1.2. DET is built by the flow, which gives release
# 1.2's DET byte for byte, the base top is rebuilt from release 1.2's register file and compared
# with the release, and the patch list is applied to it (mk/eco.mk). Each level then gets its whole
# sign-off run, the masks are compared with the base's, flat timing reads the sign-off runs' final
# netlists and parasitics, and the own simulations run on the final netlists, the patched top's
# among them. Every step runs, whatever failed before it, and the table of steps and times is in
# build/signoff/steps.txt. A level's step passes on SIGNOFF PASS or OPEN, every other step on exit 0.
SIGNOFF_LEVELS := hcfar_det hcfar
SIGNOFF_STEPS  := build-hcfar_det base metal-eco $(SIGNOFF_LEVELS:%=signoff-%) masks flat-timing \
	sim-reset sim-scan poweroff-sim sim-bist
SIGNOFF_LOGS   := $(SIGNOFF_OUT)/logs
SIGNOFF_CONFIG_hcfar_det := signoff/hcfar_det.toml
SIGNOFF_CONFIG_hcfar     := signoff/hcfar_eco.toml
released_top  = TOP_BUILD=$(ECO_B)

step_build-hcfar_det   = $(MAKE) --no-print-directory gds views ir LEVEL=hcfar_det
step_base              = $(MAKE) --no-print-directory base
step_metal-eco         = $(MAKE) --no-print-directory metal-eco
step_signoff-hcfar_det = $(call whole_run,hcfar_det,-D build=$(FLOW_BUILD)/hcfar_det)
step_signoff-hcfar     = $(call whole_run,hcfar,-D build=$(ECO_B) -D det=$(FLOW_BUILD)/hcfar_det)
step_masks             = $(MAKE) --no-print-directory masks MASKS_OLD=$(BASE_BUILD)/hcfar/final.gds MASKS_NEW=$(ECO_B)/final.gds
step_flat-timing       = $(MAKE) --no-print-directory flat-timing FLAT_SOURCE_hcfar=signoff FLAT_SOURCE_hcfar_det=signoff
step_sim-reset         = $(MAKE) --no-print-directory sim-reset $(released_top)
step_sim-scan          = $(MAKE) --no-print-directory sim-scan LEVEL=hcfar $(released_top)
step_poweroff-sim      = $(MAKE) --no-print-directory poweroff-sim $(released_top)
step_sim-bist          = $(MAKE) --no-print-directory sim-bist $(released_top)

# The release bars apply unless SIGNOFF_RELEASE is emptied for a working run: nothing may be open
SIGNOFF_RELEASE ?= --release
signoff_bars     = $(if $(SIGNOFF_RELEASE),with the release bars (--release),without the release bars)

# $(call whole_run,level,options): its verdict is the log's last SIGNOFF line, kept beside the
# output folder, which every run empties first
whole_run = $(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_RELEASE) $(2) \
	> $(SIGNOFF_OUT)/$(1).log 2>&1; status=$$?; tail -25 $(SIGNOFF_OUT)/$(1).log; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$(1).log | tail -1 | cut -d' ' -f2); \
	[ $$status -eq 0 ] && { [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ]; }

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
	@rm -f $(SIGNOFF_OUT)/steps.txt $(SIGNOFF_LEVELS:%=$(SIGNOFF_OUT)/%.log) $(SIGNOFF_LOGS)/*.log
	@for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory signoff-step-$$step; done; true
	@echo; echo "=== steps"; cat $(SIGNOFF_OUT)/steps.txt
	@echo; echo "=== flat timing"; cat $(FLAT_DIR)/summary.txt 2>/dev/null || echo "no summary"
	@echo; failed=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(grep -sE "^SIGNOFF [A-Z]+" $(SIGNOFF_OUT)/$$level.log | tail -1 | cut -d' ' -f2); \
	    echo "$$level: SIGNOFF $${verdict:-none} $(signoff_bars)"; \
	    [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ] || failed=1; \
	  done; \
	  for step in $(filter-out $(SIGNOFF_LEVELS:%=signoff-%),$(SIGNOFF_STEPS)); do \
	    result=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(SIGNOFF_OUT)/steps.txt); \
	    echo "$$step: $${result:-FAIL}"; \
	    [ "$$result" = pass ] || failed=1; \
	  done; \
	  exit $$failed

# Clock insertion and skew of both levels at every corner, from sign-off's final netlists and
# parasitics: DET from its own aclk pin, the top with DET inside it from the chip's ports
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
	cat $(CLOCK_DIR)/reports/$(1)_$(2).txt >> $(CLOCK_DIR)/summary.txt;

clock-report:
	@mkdir -p $(CLOCK_DIR)/logs
	@for file in $(clock_inputs); do test -f $$file || { echo "clock report: $$file is missing" >&2; exit 1; }; done
	@printf '%-9s %-5s %-5s %6s %7s %7s %7s %7s %6s %s\n' level corner clock flops least mean most skew macro_pins \
	  range > $(CLOCK_DIR)/summary.txt
	@$(foreach level,$(SIGNOFF_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(level),$(corner))))
	@cat $(CLOCK_DIR)/summary.txt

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
