# Haworthia-CFAR implementation flow: make synth|floorplan|place|cts|route|eco|gds|views LEVEL=hcfar_det|hcfar

LEVEL   ?= hcfar_det
THREADS ?= 8

include tools/tools.mk

SHELL     := /bin/bash
PYTHON    ?= python3
OPENROAD  ?= openroad
PDK_ROOT  ?= /opt/pdk
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STAMP     := $(PYTHON) scripts/stamp.py

# Kit views
SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
TECH_LEF   := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
lib_files   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_$(2).lib)
LIBS_SLOW  := $(call lib_files,slow_1p08V_125C,slow_1p08V_125C)
LIBS_FAST  := $(call lib_files,fast_1p32V_m40C,fast_1p32V_m55C)
LIBS_TYP   := $(call lib_files,typ_1p20V_25C,typ_1p20V_25C)
SYNTH_LIBS := $(LIBS_SLOW)
GDS_FILES  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)
LAYER_MAP  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The SRAM layouts share their sub-cells, and the GDS holds each once. The 512x32 file alone draws
# the boundary box of RSC_IHPSG13_CDLYX1 and RM_IHPSG13_1P_COLCTRL2 on 235/4, a layer that no rule
# deck reads, where the other files draw prBoundary (189/4), so the two count as the same layer.
GDS_SAME_LAYERS := 235/4=189/4

# Sources and constraints; the package is read first. A metal-only ECO synthesizes its patched
# copy of the RTL (RTL_DIR=build/eco/NAME/rtl, mk/eco.mk).
RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/hcfar_pkg.sv $(filter-out $(RTL_DIR)/hcfar_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_hcfar_det ?= sdc/hcfar_det.sdc
SDC_hcfar     ?= sdc/hcfar.sdc
SDC_HELPERS   ?= /opt/signoff
BLACKBOX_hcfar_det :=
BLACKBOX_hcfar     := hcfar_det

# Layout scripts by stage
FLOW_COMMON    := flow/setup.tcl flow/scan.tcl
FLOW_FLOORPLAN := flow/floorplan.tcl flow/pins.tcl $(wildcard flow/$(LEVEL)/*.tcl)
FLOW_PLACE     := flow/place.tcl flow/spares.tcl flow/ir.tcl flow/reports.tcl $(wildcard flow/$(LEVEL)/*.tcl)
FLOW_CTS       := flow/cts.tcl flow/clock_gates.tcl flow/macro_clocks.tcl flow/clocks.tcl flow/corner_report.tcl $(wildcard flow/$(LEVEL)/*.tcl)
FLOW_ROUTE     := flow/route.tcl flow/clocks.tcl flow/corner_report.tcl $(wildcard flow/$(LEVEL)/*.tcl)
FLOW_ECO       := flow/eco.tcl flow/antenna_check.tcl flow/eco_antenna.tcl flow/corner_report.tcl flow/clocks.tcl \
	$(wildcard flow/$(LEVEL)/*.tcl)
FLOW_VIEWS     := flow/views.tcl $(wildcard flow/$(LEVEL)/*.tcl)

# Flow outputs; another FLOW_BUILD keeps a trial run apart from the main one
FLOW_BUILD ?= build/flow
B := $(FLOW_BUILD)/$(LEVEL)

# The top is built on DET's routed views: abstract, a timing model for each corner and its GDS
DET_BUILD    ?= $(FLOW_BUILD)/hcfar_det
DET_FLOW     := $(patsubst %/hcfar_det,%,$(DET_BUILD))
DET_ABSTRACT := $(DET_BUILD)/hcfar_det.lef
DET_LIBS     := $(DET_BUILD)/hcfar_det_slow.lib $(DET_BUILD)/hcfar_det_fast.lib $(DET_BUILD)/hcfar_det_typ.lib
ifeq ($(LEVEL),hcfar)
LIBS_SLOW += $(DET_BUILD)/hcfar_det_slow.lib
LIBS_FAST += $(DET_BUILD)/hcfar_det_fast.lib
LIBS_TYP  += $(DET_BUILD)/hcfar_det_typ.lib
GDS_FILES += $(DET_BUILD)/final.gds
endif

# Extraction rules of the kit, as sign-off uses them
RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

export LEVEL THREADS KIT SDC_HELPERS TECH_LEF CELL_LEFS LIBS_SLOW LIBS_FAST LIBS_TYP DET_ABSTRACT RC_RULES
export BUILD_DIR := $(B)
export SDC_FILE := $(SDC_$(LEVEL))

.PHONY: synth floorplan place cts route eco gds views ir signoff ci check-floorplan clean-level tcl FORCE \
	netlist equivalence sim-reset sim-scan poweroff-sim flat-timing
.DELETE_ON_ERROR:

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/place.odb $(B)/place.png check-floorplan
cts: $(B)/cts.odb $(B)/cts.png
route: $(B)/route.odb $(B)/route.png
eco: $(B)/eco.odb
gds: $(B)/final.gds
ir: $(B)/reports/eco_ir.txt
views: $(B)/$(LEVEL).lef $(B)/$(LEVEL).v $(B)/$(LEVEL)_slow.lib $(B)/$(LEVEL)_fast.lib $(B)/$(LEVEL)_typ.lib

# Timing and clock figures of a stage, one session for each corner
corner_reports = for corner in slow fast typ; do \
	  STAGE=$(1) CORNER=$$corner $(call layout,flow/corner_report.tcl,$(B)/logs/$(1)_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/logs/$(1)_$$corner.log; exit 1; }; \
	  cat $(B)/reports/$(1)_$$corner.txt; \
	done

# Synthesis
# Each stage hangs on a stamp of its inputs' content, which is rewritten only when that changes.
$(B)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_$(LEVEL)) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) \
	  --text "$(LEVEL) $(BLACKBOX_$(LEVEL)) $(call tool_versions)"

$(B)/synth.v: $(B)/synth.sha
	@mkdir -p $(B)/logs $(B)/reports
	@echo "synthesis of $(LEVEL), log in $(B)/logs/synth.log"
	@$(call synthesize,$(LEVEL),$@.tmp,$(B)/reports,$(SYNTH_LIBS),$(TECH_LEF),$(RTL_FILES),$(SDC_$(LEVEL)),$(BLACKBOX_$(LEVEL)),$(SDC_HELPERS),$(B)/stages) \
	  > $(B)/logs/synth.log 2>&1 || { tail -20 $(B)/logs/synth.log; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(B)/logs/synth.log

# Floorplan: die, macros, pins, power grid and scan flops
ifeq ($(LEVEL),hcfar)
FLOORPLAN_INPUTS := $(DET_ABSTRACT) $(DET_LIBS)
$(DET_ABSTRACT) $(DET_LIBS) &: FORCE
	@$(MAKE) --no-print-directory views LEVEL=hcfar_det FLOW_BUILD=$(DET_FLOW)
$(DET_BUILD)/final.gds: FORCE
	@$(MAKE) --no-print-directory gds LEVEL=hcfar_det FLOW_BUILD=$(DET_FLOW)
endif

$(B)/pins.tcl: FORCE
	@$(PYTHON) scripts/pins.py --level $(LEVEL) --out $@

$(B)/floorplan.sha: $(B)/synth.v $(B)/pins.tcl $(FLOORPLAN_INPUTS) FORCE
	@$(STAMP) $@ $(B)/synth.v $(B)/pins.tcl $(FLOORPLAN_INPUTS) $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_FLOORPLAN) \
	  tools/tools.mk --text "$(LEVEL) $(call tool_versions)"

$(B)/floorplan.odb: $(B)/floorplan.sha
	@echo "floorplan of $(LEVEL), log in $(B)/logs/floorplan.log"
	@$(call layout,flow/floorplan.tcl,$(B)/logs/floorplan.log) > /dev/null 2>&1 \
	  || { tail -30 $(B)/logs/floorplan.log; exit 1; }

# Placement
$(B)/place.sha: $(B)/floorplan.odb FORCE
	@$(STAMP) $@ $(B)/floorplan.odb $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_PLACE) tools/tools.mk \
	  --text "$(LEVEL) $(call tool_versions)"

$(B)/place.odb: $(B)/place.sha
	@echo "placement of $(LEVEL), log in $(B)/logs/place.log"
	@$(call layout,flow/place.tcl,$(B)/logs/place.log) > /dev/null 2>&1 \
	  || { tail -30 $(B)/logs/place.log; exit 1; }
	@cat $(B)/reports/place_summary.txt $(B)/reports/place_ir.txt

# Clock tree, with the macros' early branch, and timing repair
$(B)/cts.sha: $(B)/place.odb FORCE
	@$(STAMP) $@ $(B)/place.odb $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_CTS) tools/tools.mk \
	  --text "$(LEVEL) $(call tool_versions)"

$(B)/cts.odb: $(B)/cts.sha
	@echo "clock tree of $(LEVEL), log in $(B)/logs/cts.log"
	@$(call layout,flow/cts.tcl,$(B)/logs/cts.log) > /dev/null 2>&1 \
	  || { tail -30 $(B)/logs/cts.log; exit 1; }
	@$(call corner_reports,cts)

# Global and detailed routing; the stage stops after global routing if that leaves overflow
$(B)/route.sha: $(B)/cts.odb FORCE
	@$(STAMP) $@ $(B)/cts.odb $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_ROUTE) tools/tools.mk \
	  --text "$(LEVEL) $(call tool_versions)"

$(B)/route.odb: $(B)/route.sha
	@echo "routing of $(LEVEL), log in $(B)/logs/route.log"
	@$(call layout,flow/route.tcl,$(B)/logs/route.log) > /dev/null 2>&1 \
	  || { tail -30 $(B)/logs/route.log; exit 1; }
	@cat $(B)/reports/grt_summary.txt $(B)/reports/route_summary.txt
	@$(call corner_reports,route)

# ECO on the routed database: the last hold and electrical misses on extracted wires
$(B)/eco.sha: $(B)/route.odb FORCE
	@$(STAMP) $@ $(B)/route.odb $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_ECO) tools/tools.mk \
	  --text "$(LEVEL) $(call tool_versions)"

$(B)/eco.odb: $(B)/eco.sha
	@echo "ECO of $(LEVEL), log in $(B)/logs/eco.log"
	@$(call layout,flow/eco.tcl,$(B)/logs/eco.log) > /dev/null 2>&1 \
	  || { tail -30 $(B)/logs/eco.log; exit 1; }
	@$(call antenna_check,eco_antenna_check)
	@if [ -s $(B)/reports/eco_antenna_pins.txt ]; then \
	  echo "guard diodes at the pins that OpenROAD's antenna check found, log in $(B)/logs/eco_antenna.log"; \
	  ANTENNA_PINS=$(B)/reports/eco_antenna_pins.txt $(call layout,flow/eco_antenna.tcl,$(B)/logs/eco_antenna.log) > /dev/null 2>&1 \
	    || { tail -30 $(B)/logs/eco_antenna.log; exit 1; }; \
	  $(call antenna_check,eco_antenna_recheck); \
	  if [ -s $(B)/reports/eco_antenna_pins.txt ]; then echo "antenna pins left:"; cat $(B)/reports/eco_antenna_pins.txt; exit 1; fi; \
	fi
	@cat $(B)/reports/eco_summary.txt
	@$(call corner_reports,eco)

# The layout tool's antenna check passed a Metal2 run into an SRAM input that OpenROAD's, as
# sign-off runs it, reads at a ratio of 216 (limit 200), so OpenROAD checks the ECO's DEF and lists
# every violated pin
antenna_check = QT_QPA_PLATFORM=offscreen ANTENNA_DEF=$(B)/eco.def ANTENNA_REPORT=$(B)/reports/$(1).rpt \
	ANTENNA_PINS=$(B)/reports/eco_antenna_pins.txt ANTENNA_ABSTRACT=$(if $(filter hcfar,$(LEVEL)),$(DET_ABSTRACT)) \
	$(OPENROAD) -no_init -no_splash -exit flow/antenna_check.tcl > $(B)/logs/$(1).log 2>&1 \
	|| { tail -20 $(B)/logs/$(1).log; exit 1; }; grep "antenna check:" $(B)/logs/$(1).log

# Final DEF and GDS, streamed with the kit's layouts of cells and macros
$(B)/final.def: $(B)/eco.odb
	cp $(B)/eco.def $@.tmp && mv $@.tmp $@

$(B)/final.gds: $(B)/final.def scripts/def2gds.py $(GDS_FILES)
	@echo "GDS of $(LEVEL), log in $(B)/logs/gds.log"
	@$(PYTHON) scripts/def2gds.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(if $(filter hcfar,$(LEVEL)),$(DET_ABSTRACT)) \
	  --gds $(GDS_FILES) --map $(LAYER_MAP) $(GDS_SAME_LAYERS:%=--same-layer %) --out $@.tmp > $(B)/logs/gds.log 2>&1 \
	  || { tail -20 $(B)/logs/gds.log; exit 1; }
	@mv $@.tmp $@
	@grep "^def2gds" $(B)/logs/gds.log

# Static IR drop of the routed layout, fed at the supply pins
$(B)/reports/eco_ir.txt: $(B)/eco.odb flow/grid.tcl flow/ir.tcl flow/setup.tcl $(wildcard flow/$(LEVEL)/*.tcl)
	@echo "IR drop of $(LEVEL), log in $(B)/logs/ir.log"
	@$(call layout,flow/grid.tcl,$(B)/logs/ir.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/ir.log; exit 1; }
	@cat $@

# Views of the partition for the top, one corner a session
$(B)/views.sha: $(B)/eco.odb FORCE
	@$(STAMP) $@ $(B)/eco.odb $(SDC_$(LEVEL)) $(FLOW_COMMON) $(FLOW_VIEWS) tools/tools.mk \
	  --text "$(LEVEL) $(call tool_versions)"

$(B)/$(LEVEL).lef $(B)/$(LEVEL).v $(B)/$(LEVEL)_slow.lib $(B)/$(LEVEL)_fast.lib $(B)/$(LEVEL)_typ.lib &: $(B)/views.sha
	@for corner in slow fast typ; do \
	  echo "timing view of $(LEVEL) at $$corner, log in $(B)/logs/views_$$corner.log"; \
	  CORNER=$$corner TIMING_VIEWS=1 $(call layout,flow/views.tcl,$(B)/logs/views_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(B)/logs/views_$$corner.log; exit 1; }; \
	done

# Pictures of saved stages
$(B)/%.png: $(B)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/$*.def PICTURE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(B)/logs/picture_$*.log; exit 1; }

# Floorplan and scan rules on the placed design
check-floorplan: $(B)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(B)/place.def \
	  --settings $(B)/reports/settings.json --lef $(TECH_LEF) $(CELL_LEFS) $(if $(filter hcfar,$(LEVEL)),$(DET_ABSTRACT))

# Netlist of a saved stage, written from its database with the scan chains stitched
$(B)/place.v $(B)/cts.v $(B)/route.v $(B)/eco.v: $(B)/%.v: $(B)/%.odb flow/netlist.tcl
	@STAGE=$* $(call layout,flow/netlist.tcl,$(B)/logs/netlist_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(B)/logs/netlist_$*.log; exit 1; }

netlist: $(B)/$(STAGE).v

# Equivalence of a level's netlist with its RTL, in functional mode: scan_en is held at 0 and the
# scan outputs are taken off both designs. Where the reference holds x (a read past the end of an
# array, say), the netlist may take any value there, and the findings that say so are printed.
EQUIV_STAGE  ?= synth
EQUIV_BUDGET ?= 600
CLOCKS_hcfar_det := aclk
CLOCKS_hcfar     := aclk pclk
EQ := $(B)/equivalence_$(EQUIV_STAGE)

equivalence: $(B)/$(EQUIV_STAGE).v
	@test -d $(B)/stages || { echo "equivalence: $(B)/stages is missing, synthesize again" >&2; exit 1; }
	@rm -rf $(EQ) && mkdir -p $(EQ)/in
	@echo "equivalence of $(LEVEL) $(EQUIV_STAGE).v with the RTL, log in $(EQ)/run.log"
	@$(call equivalence_reference,$(LEVEL),$(EQ)/in/reference.v,$(SYNTH_LIBS),$(RTL_FILES),$(BLACKBOX_$(LEVEL)),scan_out) \
	  > $(EQ)/reference.log 2>&1 || { tail -20 $(EQ)/reference.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $< --top $(LEVEL) --port scan_out -o $(EQ)/in/netlist.v
	@cp -r $(B)/stages $(EQ)/in/stages
	@unknowns=$$($(call reference_unknowns,$(EQ)/in/reference.v)); \
	  if [ -n "$$unknowns" ]; then golden_x=dont_care; echo "$$unknowns" | sed 's/^/reference holds: /'; \
	  else golden_x=free; fi; \
	  $(call equivalence_job,$(LEVEL),$(SYNTH_LIBS),$(CLOCKS_$(LEVEL)),scan_en,$(EQUIV_BUDGET),$$golden_x) \
	  > $(EQ)/job.yaml
	@start=$$(date +%s); ( $(call prove,$(EQ),run.log) ); status=$$?; \
	  echo "equivalence of $(LEVEL) $(EQUIV_STAGE).v: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Own netlist simulations in four states, with the kit's cell and SRAM models
SIM_DIR := $(FLOW_BUILD)/gates
SRAM_MODELS := $(SRAMS:%=$(KIT)/sg13g2_sram/verilog/%.v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS)
SCAN_CELLS  := sg13g2_sdfrbp

# The top whose netlists the simulations and the hand-off read: the flow's own build, or the
# patched top of a metal-only ECO (TOP_BUILD=build/eco/NAME/hcfar, as make signoff ECO=NAME sets it)
TOP_BUILD ?= $(FLOW_BUILD)/hcfar
top_netlist = $(if $(filter synth,$(1)),synth,$(TOP_BUILD)/$(1).v)

# No control output of hcfar is unknown after reset and power-up, on a stage's netlists (the final
# ones after the ECO unless RESET_STAGE says otherwise)
RESET_STAGE ?= eco
reset_build  = $(if $(filter synth,$(RESET_STAGE)),synth,netlist STAGE=$(RESET_STAGE))

sim-reset:
	@$(MAKE) --no-print-directory $(reset_build) LEVEL=hcfar_det
	@$(MAKE) --no-print-directory $(call top_netlist,$(RESET_STAGE)) LEVEL=hcfar
	@mkdir -p $(SIM_DIR)
	@echo "reset simulation of the $(RESET_STAGE) netlists, log in $(SIM_DIR)/reset_x.log"
	@$(call simulate_netlist,reset_x_tb,tb/gates/reset_x_tb.sv $(TOP_BUILD)/$(RESET_STAGE).v $(FLOW_BUILD)/hcfar_det/$(RESET_STAGE).v,$(GATE_MODELS)) \
	  > $(SIM_DIR)/reset_x.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && grep "^reset-x PASS" $(SIM_DIR)/reset_x.log || { tail -20 $(SIM_DIR)/reset_x.log; exit 1; }

# Scan shift through every chain of a stage's netlists (the routed ones unless SCAN_STAGE says
# otherwise): hcfar_det alone, or hcfar with all 17
SCAN_STAGE              ?= eco
SCAN_NETLISTS_hcfar_det := $(FLOW_BUILD)/hcfar_det/$(SCAN_STAGE).v
SCAN_NETLISTS_hcfar     := $(TOP_BUILD)/$(SCAN_STAGE).v $(FLOW_BUILD)/hcfar_det/$(SCAN_STAGE).v
SCAN_CHAINS_hcfar_det   := 16
SCAN_CHAINS_hcfar       := 17
SCAN_HARNESS_hcfar_det  := tb/gates/scan_harness_det.sv
SCAN_HARNESS_hcfar      := tb/gates/scan_harness_top.sv

sim-scan:
	@$(MAKE) --no-print-directory netlist STAGE=$(SCAN_STAGE) LEVEL=hcfar_det
	@$(if $(filter hcfar,$(LEVEL)),$(MAKE) --no-print-directory $(TOP_BUILD)/$(SCAN_STAGE).v LEVEL=hcfar)
	@mkdir -p $(SIM_DIR)
	@echo "scan shift of $(LEVEL), log in $(SIM_DIR)/scan_$(LEVEL).log"
	@flops=$$(cat $(SCAN_NETLISTS_$(LEVEL)) | grep -c "^ *$(SCAN_CELLS)"); \
	  $(call simulate_netlist,scan_shift_tb,tb/gates/scan_shift_tb.sv $(SCAN_HARNESS_$(LEVEL)) $(SCAN_NETLISTS_$(LEVEL)),$(GATE_MODELS),+scan_flops=$$flops +chains=$(SCAN_CHAINS_$(LEVEL))) \
	  > $(SIM_DIR)/scan_$(LEVEL).log 2>&1; status=$$?; \
	  grep "^chain" $(SIM_DIR)/scan_$(LEVEL).log; \
	  [ $$status -eq 0 ] && grep "^scan PASS" $(SIM_DIR)/scan_$(LEVEL).log || { tail -20 $(SIM_DIR)/scan_$(LEVEL).log; exit 1; }

# Power-off simulation of both levels' netlists: DET's outputs are forced unknown whenever its supply
# is down or its clamps are closed, no output or strip flop may then be unknown, and the small case
# and the workload must pass after each power-up. The netlists of POWEROFF_STAGE are built first,
# unless POWEROFF_NETLISTS names the top's and DET's files.
POWEROFF_STAGE    ?= eco
POWEROFF_NETLISTS ?=
POWEROFF_DIR      := $(SIM_DIR)/poweroff
poweroff_top       = $(or $(word 1,$(POWEROFF_NETLISTS)),$(TOP_BUILD)/$(POWEROFF_STAGE).v)
poweroff_det       = $(or $(word 2,$(POWEROFF_NETLISTS)),$(FLOW_BUILD)/hcfar_det/$(POWEROFF_STAGE).v)
poweroff_build     = $(if $(filter synth,$(POWEROFF_STAGE)),synth,netlist STAGE=$(POWEROFF_STAGE))

poweroff-sim:
ifeq ($(strip $(POWEROFF_NETLISTS)),)
	@$(MAKE) --no-print-directory $(poweroff_build) LEVEL=hcfar_det
	@$(MAKE) --no-print-directory $(call top_netlist,$(POWEROFF_STAGE)) LEVEL=hcfar
endif
	@mkdir -p $(POWEROFF_DIR)
	@$(PYTHON) scripts/poweroff_probes.py --top $(poweroff_top) --det $(poweroff_det) --out $(POWEROFF_DIR)/poweroff_probes.svh
	@echo "power-off simulation of $(poweroff_top) and $(poweroff_det), log in $(POWEROFF_DIR)/poweroff.log"
	@$(call simulate_netlist,poweroff_tb,+incdir+$(POWEROFF_DIR) +incdir+tb tb/gates/poweroff_tb.sv tb/hcfar_tb_load_switch.sv $(poweroff_top) $(poweroff_det),$(GATE_MODELS)) \
	  > $(POWEROFF_DIR)/poweroff.log 2>&1; status=$$?; \
	  grep -E "^ERROR|^[0-9.]+ ns: " $(POWEROFF_DIR)/poweroff.log | head -40; \
	  [ $$status -eq 0 ] && grep "^poweroff PASS" $(POWEROFF_DIR)/poweroff.log \
	  || { grep "^poweroff" $(POWEROFF_DIR)/poweroff.log || tail -5 $(POWEROFF_DIR)/poweroff.log; exit 1; }

# Flat timing of hcfar with hcfar_det's netlist inside, in every mode at the slow and fast corners,
# two sessions each; any negative slack fails, and the summary has one row for each mode and
# corner. Each level's source is signoff (the final netlist and the parasitics of each corner that
# its last whole sign-off run wrote), or a saved stage of the flow (eco or route extracted, cts or
# place estimated, scaled to each corner as sign-off scales them), or synth (no wires).
FLAT_DIR              := $(FLOW_BUILD)/flat
FLAT_MODES            ?= func detoff shift
FLAT_CORNERS          ?= slow fast
FLAT_SOURCE_hcfar     ?= signoff
FLAT_SOURCE_hcfar_det ?= signoff
SIGNOFF_OUT           ?= build/signoff

# Cells and macros are timed with the Liberty files that sign-off reads: the flow platform's copy
# where it has one, else the kit's. The platform's standard cells (revision 0.1.3) give each input
# one capacitance, while the kit's (0.1.4) give a range whose upper end loads every late path about
# 5% more, which cost 0.31 ns on a range_cfar path inside DET (runs/2026-12-22-flat-timing.rst).
FLOW_HOME             ?= /opt/orfs/flow
SIGNOFF_LIB_DIR       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
signoff_lib            = $(or $(wildcard $(SIGNOFF_LIB_DIR)/$(1)),$(KIT)/$(2)/lib/$(1))
flat_lib_files         = $(SIGNOFF_LIB_DIR)/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(call signoff_lib,$(sram)_$(2).lib,sg13g2_sram))
FLAT_LIBS_slow        := $(call flat_lib_files,slow_1p08V_125C,slow_1p08V_125C)
FLAT_LIBS_fast        := $(call flat_lib_files,fast_1p32V_m40C,fast_1p32V_m55C)
FLAT_LIBS_typ         := $(call flat_lib_files,typ_1p20V_25C,typ_1p20V_25C)
FLAT_SPEF_slow        := slow_1p08V_125C
FLAT_SPEF_fast        := fast_1p32V_m40C
FLAT_SPEF_typ         := typ_1p20V_25C

# $(call flat_netlist,level) and $(call flat_spef,level,corner)
flat_stage   = $(filter-out signoff synth,$(FLAT_SOURCE_$(1)))
flat_netlist = $(if $(call flat_stage,$(1)),$(FLAT_DIR)/$(1)/$(FLAT_SOURCE_$(1)).v,$(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(FLOW_BUILD)/$(1)/synth.v))
flat_spef    = $(if $(call flat_stage,$(1)),$(FLAT_DIR)/$(1)/$(FLAT_SOURCE_$(1))_$(2).spef,$(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(SIGNOFF_OUT)/$(1)/parasitics/$(FLAT_SPEF_$(2)).spef))
flat_unknown_corners = $(strip $(foreach corner,$(FLAT_CORNERS),$(if $(FLAT_LIBS_$(corner)),,$(corner))))
flat_trees   = $(if $(filter-out place synth,$(FLAT_SOURCE_hcfar) $(FLAT_SOURCE_hcfar_det)),1,0)
flat_inputs  = $(call flat_netlist,hcfar) $(call flat_netlist,hcfar_det) $(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBS_$(corner))) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,hcfar,$(corner)) $(call flat_spef,hcfar_det,$(corner)))

# $(call flat_prepare,level): netlist and parasitics from a saved stage's database
flat_prepare = $(if $(call flat_stage,$(1)), \
	echo "netlist and parasitics of $(1) from its $(FLAT_SOURCE_$(1)) stage: log in $(FLAT_DIR)/logs/$(1).log"; \
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) STAGE=$(FLAT_SOURCE_$(1)) FLAT_LEVEL_DIR=$(FLAT_DIR)/$(1) \
	LIBS_SLOW="$(FLAT_LIBS_slow)" $(call layout,flow/level_parasitics.tcl,$(FLAT_DIR)/logs/$(1).log) > /dev/null 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/$(1).log; exit 1; };)

# $(call flat_session,mode,corner,budgets): one timing session, whose summary line joins the table
FLAT_PORT_CLOCKS ?= aclk
flat_session = echo "flat timing of $(1) at $(2) with $(3) budgets, log in $(FLAT_DIR)/logs/$(1)_$(2)_$(3).log"; \
	rm -f $(FLAT_DIR)/reports/$(1)_$(2)_$(3).txt; \
	SIGNOFF_MODE=$(1) CORNER=$(2) FLAT_BUDGETS=$(3) FLAT_PORT_CLOCKS="$(FLAT_PORT_CLOCKS)" \
	FLAT_REPORTS=$(FLAT_DIR)/reports FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_TOP_NETLIST=$(call flat_netlist,hcfar) FLAT_DET_NETLIST=$(call flat_netlist,hcfar_det) \
	FLAT_TOP_SPEF="$(call flat_spef,hcfar,$(2))" FLAT_DET_SPEF="$(call flat_spef,hcfar_det,$(2))" \
	FLAT_PROPAGATED=$(flat_trees) SDC_FILE=$(SDC_hcfar) \
	$(call layout,flow/flat_timing.tcl,$(FLAT_DIR)/logs/$(1)_$(2)_$(3).log) > /dev/null 2>&1 \
	  && test -f $(FLAT_DIR)/reports/$(1)_$(2)_$(3).txt || { tail -20 $(FLAT_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }; \
	cat $(FLAT_DIR)/reports/$(1)_$(2)_$(3).txt >> $(FLAT_DIR)/sessions.txt;

flat-timing:
	@test -z "$(flat_unknown_corners)" || { echo "flat timing: no libraries for corner $(flat_unknown_corners)" >&2; exit 1; }
	@mkdir -p $(FLAT_DIR)/logs
	@$(call flat_prepare,hcfar) $(call flat_prepare,hcfar_det) true
	@for file in $(flat_inputs); do test -f $$file || { echo "flat timing: $$file is missing" >&2; exit 1; }; done
	@printf '%-8s %-6s %-5s %9s %10s %9s %10s %s\n' mode corner from setup_wns setup_tns hold_wns hold_tns groups > $(FLAT_DIR)/sessions.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach budgets,port mean,$(call flat_session,$(mode),$(corner),$(budgets)))))
	@echo "flat timing: hcfar from $(FLAT_SOURCE_hcfar), hcfar_det from $(FLAT_SOURCE_hcfar_det)" > $(FLAT_DIR)/summary.txt
	@awk 'NR == 1 { printf "%-8s %-6s %9s %10s %9s %10s\n", "mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns"; next } \
	  { key = $$1 " " $$2; if (!(key in setup)) { order[++count] = key; setup[key] = $$4; hold[key] = $$6 } \
	    if ($$4 < setup[key]) setup[key] = $$4; if ($$6 < hold[key]) hold[key] = $$6; setup_tns[key] += $$5; hold_tns[key] += $$7 } \
	  END { for (i = 1; i <= count; i++) { split(order[i], part, " "); key = order[i]; \
	    printf "%-8s %-6s %9.3f %10.3f %9.3f %10.3f\n", part[1], part[2], setup[key], setup_tns[key], hold[key], hold_tns[key] } }' \
	  $(FLAT_DIR)/sessions.txt >> $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@awk 'NR > 2 && ($$3 < 0 || $$5 < 0) { failed = 1 } END { exit failed }' $(FLAT_DIR)/summary.txt \
	  || { echo "flat timing: negative slack, reports in $(FLAT_DIR)/reports" >&2; exit 1; }

# Continuous integration
# Every step runs, whatever failed before it, except mutants, which wait for a passing bench. A step
# that can't run fails. The table of steps and times is in build/ci/steps.txt.
CI_DIR   := build/ci
CI_STAGE ?= eco
CI_LEVELS := hcfar_det hcfar
SHORT_hcfar_det := det
SHORT_hcfar     := top
SIGNOFF  ?= signoff
SIGNOFF_CORES ?= 8
BENCH_CHECKS := lock,design,bench,coverage
CI_STEPS := ci-model ci-cases ci-formal ci-idle ci-aresetn $(CI_LEVELS:%=ci-bench-%) $(CI_LEVELS:%=ci-mutants-%) \
	$(foreach level,$(CI_LEVELS),ci-place-$(level) ci-flow-$(level)) $(CI_LEVELS:%=ci-early-%) \
	$(CI_LEVELS:%=ci-route-check-%) $(CI_LEVELS:%=ci-layout-%) \
	$(CI_LEVELS:%=ci-equivalence-%) $(CI_LEVELS:%=ci-equivalence-routed-%) $(CI_LEVELS:%=ci-floorplan-%) \
	ci-sim-reset $(CI_LEVELS:%=ci-sim-scan-%) ci-spares ci-masks-cases

.PHONY: ci ci-steps $(CI_STEPS)

# $(call ci_step,commands): runs them and adds a row to the table
ci_step = @mkdir -p $(CI_DIR); echo "=== $@"; start=$$(date +%s); ( $(1) ); status=$$?; \
	printf '%-34s %-5s %6d s\n' $@ $$( [ $$status -eq 0 ] && echo pass || echo FAIL ) $$(( $$(date +%s) - start )) \
	  >> $(CI_DIR)/steps.txt; exit $$status

# $(call signoff_run,config,out,options): a FAIL or ERROR verdict, or none, fails
signoff_run = $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) --out $(2) $(3) > $(2).log 2>&1; status=$$?; \
	tail -25 $(2).log; verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(2).log | tail -1); \
	[ $$status -eq 0 ] && [ -n "$$verdict" ] && ! echo "$$verdict" | grep -qE "FAIL|ERROR"

ci:
	@rm -f $(CI_DIR)/steps.txt
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k ci-steps; status=$$?; \
	  echo; echo "=== steps"; cat $(CI_DIR)/steps.txt; \
	  for step in $(CI_STEPS); do grep -q "^$$step " $(CI_DIR)/steps.txt || printf '%-34s %s\n' $$step "not run"; done; \
	  passed=$$(grep -c " pass " $(CI_DIR)/steps.txt); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  echo "ci took $$(( $$(date +%s) - start )) s"; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-steps: $(CI_STEPS)

# Reference model and the bench's cases; pytest's exit 5 (no test collected) is a failure here
ci-model:
	$(call ci_step,$(PYTHON) -m pytest -q model/; status=$$?; \
	  [ $$status -eq 5 ] && echo "no test of the model was collected"; exit $$status)

ci-cases:
	$(call ci_step,$(PYTHON) model/gen_cases.py --check)

# Proofs behind the mutant record, each with a mutated copy that must fail
ci-formal:
	$(call ci_step,$(MAKE) --no-print-directory formal)

# Idle, BIST-cut and power-up bench on the RTL from an unknown start, and the idle design files held
# to their levels' own
ci-idle:
	$(call ci_step,$(MAKE) --no-print-directory sim-idle idle-designs)

# The strip's view of aresetn: DRAINED across aresetn and a stop on the RTL, and aresetn's fall
# sampled flop by flop on the strip's netlist, and the copies without the resets of the flops that
# pass ENABLE and the BIST request to DET, which must fail. The runs on release 3.0's RTL, where
# they must fail too (sim-drained-before, sim-aresetn-before), need the repository's history and
# stay out of CI.
ci-aresetn:
	$(call ci_step,$(MAKE) --no-print-directory sim-drained sim-drained-mutants sim-aresetn)

# Bench on the RTL, then mutants once it passes
$(CI_LEVELS:%=ci-bench-%): ci-bench-%:
	$(call ci_step,$(call signoff_run,signoff/$*.toml,$(CI_DIR)/so_$(SHORT_$*)_bench,--only $(BENCH_CHECKS)))

$(CI_LEVELS:%=ci-mutants-%): ci-mutants-%: ci-bench-%
	$(call ci_step,$(call signoff_run,signoff/$*.toml,$(CI_DIR)/so_$(SHORT_$*)_mutants,--only mutants))

# Flow at full size, as far as it is written. The checks of a placed level wait for its placement
# alone, so that they still run where routing fails.
$(CI_LEVELS:%=ci-place-%): ci-place-%:
	$(call ci_step,$(MAKE) --no-print-directory place LEVEL=$*)

$(CI_LEVELS:%=ci-flow-%): ci-flow-%: ci-place-%
	$(call ci_step,$(MAKE) --no-print-directory $(CI_STAGE) LEVEL=$*)

# The routed level after the ECO: a router or antenna violation, or negative slack on the flow's
# extracted reports, fails unless signoff/pending lists it
$(CI_LEVELS:%=ci-route-check-%): ci-route-check-%: ci-flow-%
	$(call ci_step,$(PYTHON) scripts/check_route.py --level $* --stage eco --reports $(FLOW_BUILD)/$*/reports --pending signoff/pending)

# Sign-off's layout checks of the routed level: every cell placed and legal, macros inside the die
# and on the grid, every supply pin on its net, antennas, and the router's checker run afresh with
# the trace for opens and shorts
LAYOUT_CHECKS := placement,macros,grid,antenna,routing
$(CI_LEVELS:%=ci-layout-%): ci-layout-%: ci-flow-%
	$(call ci_step,$(MAKE) --no-print-directory gds LEVEL=$* && \
	  $(call signoff_run,signoff/$*.toml,$(CI_DIR)/so_$(SHORT_$*)_layout,--only $(LAYOUT_CHECKS) \
	    -D build=$(FLOW_BUILD)/$*$(if $(filter hcfar,$*), -D det=$(FLOW_BUILD)/hcfar_det)))

# Constraints and taps on the placed design
$(CI_LEVELS:%=ci-early-%): ci-early-%: ci-place-%
	$(call ci_step,$(call signoff_run,signoff/$*.toml,$(CI_DIR)/so_$(SHORT_$*)_early,--early $(FLOW_BUILD)/$*/place.def \
	    -D build=$(FLOW_BUILD)/$*$(if $(filter hcfar,$*), -D det=$(FLOW_BUILD)/hcfar_det)))

# Equivalence of the synthesized netlist, and of the routed one after the ECO, scan chains and all
$(CI_LEVELS:%=ci-equivalence-%): ci-equivalence-%:
	$(call ci_step,$(MAKE) --no-print-directory equivalence LEVEL=$*)

$(CI_LEVELS:%=ci-equivalence-routed-%): ci-equivalence-routed-%: ci-flow-%
	$(call ci_step,$(MAKE) --no-print-directory equivalence LEVEL=$* EQUIV_STAGE=eco)

$(CI_LEVELS:%=ci-floorplan-%): ci-floorplan-%: ci-place-%
	$(call ci_step,$(MAKE) --no-print-directory check-floorplan LEVEL=$*)

ci-sim-reset: ci-flow-hcfar_det ci-flow-hcfar
	$(call ci_step,$(MAKE) --no-print-directory sim-reset)

$(CI_LEVELS:%=ci-sim-scan-%): ci-sim-scan-%: ci-flow-hcfar_det ci-flow-%
	$(call ci_step,$(MAKE) --no-print-directory sim-scan LEVEL=$*)

# The strip's spare provision beside the register file and the sequencer, and the interrupt
# registers of release 1.3 on the always-on chain
ci-spares: ci-flow-hcfar
	$(call ci_step,$(MAKE) --no-print-directory gds LEVEL=hcfar && \
	  $(PYTHON) scripts/check_spares.py --def $(FLOW_BUILD)/hcfar/final.def && \
	  $(PYTHON) scripts/strip_faults.py --def $(FLOW_BUILD)/hcfar/final.def --chain 16 \
	    --register 'u_regs.irq_status[5]' --register 'u_regs.irq_enable[5]')

# The mask comparison on its own cases, made from the top's GDS as built here: the file against
# itself, a cell moved, a Metal2 shape added and a shape added inside a filler cell
ci-masks-cases: ci-flow-hcfar
	$(call ci_step,$(MAKE) --no-print-directory gds LEVEL=hcfar && \
	  $(MAKE) --no-print-directory masks-cases MASKS_OLD=$(FLOW_BUILD)/hcfar/final.gds)

clean-level:
	rm -rf $(B)

# A script of one's own in the flow's environment, such as a look at a saved stage
tcl:
	@mkdir -p $(B)/logs
	$(call layout,$(SCRIPT),$(B)/logs/tcl.log)

# Layout pictures for the documents: the flow's own pictures, DET's routed one at full width, and
# the top drawn from its merged GDS. They are committed, and each says in its PNG comment that
# this target made it and from which build.
DOC_IMAGE_NOTE = generated by make doc-images at commit $(shell git rev-parse --short HEAD) from ECO stages stamped \
	$(foreach level,hcfar_det hcfar,$(level) $(shell cut -c1-12 $(FLOW_BUILD)/$(level)/eco.sha 2>/dev/null))
doc-images:
	@$(MAKE) --no-print-directory LEVEL=hcfar_det $(FLOW_BUILD)/hcfar_det/eco.png $(FLOW_BUILD)/hcfar_det/place.png
	@$(MAKE) --no-print-directory LEVEL=hcfar $(FLOW_BUILD)/hcfar/eco.png $(FLOW_BUILD)/hcfar/final.gds
	@mkdir -p doc/images
	convert $(FLOW_BUILD)/hcfar_det/eco.png -colors 64 -set comment "$(DOC_IMAGE_NOTE)" PNG8:doc/images/hcfar_det_route.png
	convert $(FLOW_BUILD)/hcfar_det/place.png -resize 640x -colors 64 -set comment "$(DOC_IMAGE_NOTE)" PNG8:doc/images/hcfar_det_place.png
	convert $(FLOW_BUILD)/hcfar/eco.png -resize 640x -colors 32 -set comment "$(DOC_IMAGE_NOTE)" PNG8:doc/images/hcfar_route.png
	QT_QPA_PLATFORM=offscreen LEVEL=hcfar PICTURE_DEF=$(FLOW_BUILD)/hcfar/final.def PICTURE_INSTANCES='spare_*' \
	  PICTURE_AREA="250 0 1000 95" PICTURE_WIDTH=1600 PICTURE=$(FLOW_BUILD)/hcfar/strip_spares.png \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/strip_picture.tcl > $(FLOW_BUILD)/hcfar/logs/picture_strip.log 2>&1
	convert $(FLOW_BUILD)/hcfar/strip_spares.png -colors 64 -set comment "$(DOC_IMAGE_NOTE) (flow/strip_picture.tcl)" \
	  PNG8:doc/images/hcfar_strip_spares.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/hcfar_det/cts.def PICTURE_WIDTH=1600 \
	  PICTURE=$(FLOW_BUILD)/hcfar_det/gates.png \
	  $(OPENROAD) -gui -no_init -no_splash -exit flow/gates_picture.tcl > $(FLOW_BUILD)/hcfar_det/logs/picture_gates.log 2>&1
	convert $(FLOW_BUILD)/hcfar_det/gates.png -resize 1000x -colors 64 -set comment "$(DOC_IMAGE_NOTE) (flow/gates_picture.tcl)" \
	  PNG8:doc/images/hcfar_det_gates.png
	$(PYTHON) scripts/gds_picture.py --gds $(FLOW_BUILD)/hcfar/final.gds --width 2400 --out $(FLOW_BUILD)/hcfar/final_gds.png
	convert $(FLOW_BUILD)/hcfar/final_gds.png -colors 32 -set comment "$(DOC_IMAGE_NOTE) (scripts/gds_picture.py)" \
	  PNG8:doc/images/hcfar_gds.png
.PHONY: doc-images

# Sign-off of both levels, hand-off views and the final-netlist BIST runs
include mk/signoff.mk mk/handoff.mk mk/bist.mk mk/formal.mk
include mk/power.mk mk/eco.mk mk/masks.mk mk/timing_table.mk mk/unit.mk
include mk/extra_drc.mk mk/idle.mk mk/density.mk
include mk/aresetn.mk mk/drained.mk
