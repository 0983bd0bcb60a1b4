# Unit benches, built and run in Verilator as sign-off runs the benches

UNIT_DIR    ?= build/unit
UNIT_JOBS   ?= 4
UNIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_MBIST_RTL   := rtl/hcfar_pkg.sv rtl/clock_gate.sv rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/sram_2p_512x16.sv \
	rtl/mbist.sv

.PHONY: unit-mbist

# The bench passes only when its last line says so and the simulator exits 0. It is built
# twice: with the schedule checker bound in and every flop starting at 1, so that a flop that
# should be reset shows, and with CUT_WRAPPERS and flops at random values, whose runs leave a
# wrapper without its march, which the checker would stop at.
# $(call unit_mbist,NAME,DEFINES,FILES,START)
define unit_mbist
	@mkdir -p $(UNIT_DIR)/$(1)
	@verilator --binary --timing --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -j $(UNIT_JOBS) --Mdir $(UNIT_DIR)/$(1) --top-module mbist_tb -o mbist_tb $(2) \
	  $(UNIT_CELL_MODELS) $(SRAM_MODELS) $(UNIT_MBIST_RTL) $(3) tb/unit/mbist_tb.sv > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$(1)/build.log; exit 1; }
	@$(UNIT_DIR)/$(1)/mbist_tb +verilator+seed+1 +verilator+rand+reset+$(4) > $(UNIT_DIR)/$(1)/run.log 2>&1; status=$$?; \
	  grep -vE "^(- |$$)" $(UNIT_DIR)/$(1)/run.log | tail -40; \
	  [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |$$)' $(UNIT_DIR)/$(1)/run.log | tail -1)" = "BENCH PASS" ] \
	  || { echo "unit-mbist: failed, log in $(UNIT_DIR)/$(1)/run.log" >&2; exit 1; }
endef

unit-mbist:
	$(call unit_mbist,mbist,,tb/hcfar_bist_schedule.sv,1)
	$(call unit_mbist,mbist_cut,+define+CUT_WRAPPERS,,2)

# Copies of the RTL with BIST wrappers cut off, each on the locked BIST fault bench, two-state
# in Verilator as sign-off runs it: the clean copy passes, group 0's wrappers with their BIST
# gates held closed and the label store cut from its bus fail, and release 2.0's RTL with the
# same cut passes. A copy is NAME[@COMMIT]:CUT:EXPECT.
BIST_CUT_DIR     ?= build/bist_cut
BIST_CUT_RELEASE ?= 2b8b2fc
BIST_CUT_FAULTS  ?= none
BIST_CUT_COPIES  ?= clean:none:pass gates_closed:gates_closed:fail label_store_cut:label_store_cut:fail \
	release_2.0_label_store_cut@$(BIST_CUT_RELEASE):label_store_cut:pass

.PHONY: bist-cut-copies

bist-cut-copies:
	@$(PYTHON) scripts/bist_cut_copies.py --out $(BIST_CUT_DIR) --jobs $(UNIT_JOBS) \
	  $(addprefix --copy ,$(BIST_CUT_COPIES)) $(addprefix --fault ,$(BIST_CUT_FAULTS))

# Mutated copies of the BIST wrappers on the mbist bench, built as the first unit-mbist run (schedule
# checker bound in, flops starting at 1). Each copy drops one register's reset, and the bench must
# stop at its reset check, which reads the macros' BIST pins and the wrappers' flags before the first
# clock edge. A copy is NAME:FILE:REGISTER, and the line "REGISTER <= 1'b0;" of the reset branch
# must be in FILE exactly once.
UNIT_MUTANTS_DIR ?= $(UNIT_DIR)/mutants
UNIT_MUTANTS     ?= label_store_clear_unreset:sram_512x32.sv:bist_clear \
	tile_men_unreset:sram_512x64.sv:bist_men

.PHONY: unit-mbist-mutants

unit-mbist-mutants:
	@rm -rf $(UNIT_MUTANTS_DIR) && mkdir -p $(UNIT_MUTANTS_DIR)
	@for mutant in $(UNIT_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; file=$${rest%%:*}; register=$${rest#*:}; \
	  dir=$(UNIT_MUTANTS_DIR)/$$name; mkdir -p $$dir; \
	  line="      $$register <= 1'b0;"; \
	  [ "$$(grep -cxF "$$line" rtl/$$file)" = 1 ] \
	    || { echo "unit-mbist-mutants: $$name: the reset of $$register is not in rtl/$$file exactly once" >&2; exit 1; }; \
	  grep -vxF "$$line" rtl/$$file > $$dir/$$file; \
	  rtl="$(foreach file,$(UNIT_MBIST_RTL),$(file))"; rtl=$$(echo " $$rtl " | sed "s| rtl/$$file | $$dir/$$file |"); \
	  verilator --binary --timing --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -j $(UNIT_JOBS) --Mdir $$dir --top-module mbist_tb -o mbist_tb \
	    $(UNIT_CELL_MODELS) $(SRAM_MODELS) $$rtl tb/hcfar_bist_schedule.sv tb/unit/mbist_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "unit-mbist-mutants: $$name does not build" >&2; exit 1; }; \
	  $$dir/mbist_tb +verilator+seed+1 +verilator+rand+reset+1 > $$dir/run.log 2>&1; status=$$?; \
	  grep -m 3 "in reset before any clock edge" $$dir/run.log; \
	  if [ $$status -ne 0 ] && grep -q "in reset before any clock edge" $$dir/run.log \
	     && [ "$$(grep -vE '^(- |$$)' $$dir/run.log | tail -1)" != "BENCH PASS" ]; then verdict=killed; else verdict=SURVIVED; fi; \
	  echo "unit-mbist-mutants $$name ($$register in $$file unreset): $$verdict" | tee -a $(UNIT_MUTANTS_DIR)/summary.txt; \
	done
	@! grep -q "SURVIVED$$" $(UNIT_MUTANTS_DIR)/summary.txt \
	  || { echo "unit-mbist-mutants: a copy passed the bench, logs in $(UNIT_MUTANTS_DIR)" >&2; exit 1; }

# DET's final netlist with the test enable inverted at one BIST wrapper's clock gate, on the scan
# shift bench: the flops behind that gate then shift only when the gate's own enable happens to be
# up, and the bench must fail. SCAN_MUTANT_NETLIST may name another netlist of DET.
SCAN_MUTANT_DIR     ?= $(SIM_DIR)/scan_mutant
SCAN_MUTANT_GATE    ?= g_tile[1].u_tile.g_macro[0].u_sram.u_bist_gate.u_gate
SCAN_MUTANT_NETLIST ?= $(FLOW_BUILD)/hcfar_det/$(SCAN_STAGE).v

.PHONY: sim-scan-mutant

sim-scan-mutant:
	@$(if $(filter command line,$(origin SCAN_MUTANT_NETLIST)),,$(MAKE) --no-print-directory netlist STAGE=$(SCAN_STAGE) LEVEL=hcfar_det)
	@rm -rf $(SCAN_MUTANT_DIR) && mkdir -p $(SCAN_MUTANT_DIR)
	@awk -v gate='\\$(SCAN_MUTANT_GATE)' '$$1 == "sg13g2_slgcp_1" && $$2 == gate { found = 1 } \
	  found == 1 && /\.SCE\(/ { sub(/\.SCE\(/, ".SCE(~"); found = 2 } { print } \
	  END { exit found == 2 ? 0 : 1 }' $(SCAN_MUTANT_NETLIST) > $(SCAN_MUTANT_DIR)/hcfar_det.v \
	  || { echo "sim-scan-mutant: no SCE pin of $(SCAN_MUTANT_GATE) in $(SCAN_MUTANT_NETLIST)" >&2; exit 1; }
	@diff $(SCAN_MUTANT_NETLIST) $(SCAN_MUTANT_DIR)/hcfar_det.v | grep "^>" ; true
	@flops=$$(grep -c "^ *$(SCAN_CELLS)" $(SCAN_MUTANT_DIR)/hcfar_det.v); \
	  $(call simulate_netlist,scan_shift_tb,tb/gates/scan_shift_tb.sv $(SCAN_HARNESS_hcfar_det) $(SCAN_MUTANT_DIR)/hcfar_det.v,$(GATE_MODELS),+scan_flops=$$flops +chains=$(SCAN_CHAINS_hcfar_det)) \
	  > $(SCAN_MUTANT_DIR)/scan.log 2>&1; status=$$?; \
	  grep "^chain\|^ERROR" $(SCAN_MUTANT_DIR)/scan.log | grep -v "flops$$"; \
	  if [ $$status -ne 0 ] && grep -q "scan FAIL" $(SCAN_MUTANT_DIR)/scan.log; then \
	    echo "sim-scan-mutant: SCE of $(SCAN_MUTANT_GATE) inverted: killed"; \
	  else echo "sim-scan-mutant: SCE of $(SCAN_MUTANT_GATE) inverted: SURVIVED, log in $(SCAN_MUTANT_DIR)" >&2; exit 1; fi

# The locked top bench's runs with labeler_root_check bound into the labeler: every run must pass
# with no join whose winner is not a root in use. A copy is NAME:EXPECT (pass or fail), made from
# rtl/labeler.sv by tb/unit/labeler_NAME.sed where that file exists, which must change it. The copy
# that drops new labels from the root set must fail the checker.
ROOT_CHECK_DIR    ?= $(UNIT_DIR)/root_check
ROOT_CHECK_RTL    := rtl/hcfar_pkg.sv rtl/sync_2ff.sv rtl/reset_mux.sv rtl/clock_gate.sv rtl/sram_512x64.sv \
	rtl/sram_512x32.sv rtl/sram_2p_512x16.sv rtl/voxel_in.sv rtl/lb_tile.sv rtl/range_cfar.sv rtl/peak_pick.sv \
	rtl/range_out.sv rtl/object_stats.sv rtl/object_out.sv rtl/mbist.sv rtl/det_ctrl.sv \
	rtl/hcfar_det.sv rtl/apb_regs.sv rtl/sync_1ff.sv rtl/pwr_seq.sv rtl/det_clamp.sv rtl/port_buf.sv rtl/hcfar.sv
ROOT_CHECK_RUNS   ?= areset backpressure bist cfar clutter frame labeler overflow power preset reconfig workload
ROOT_CHECK_COPIES ?= clean:pass set_new_stuck:pass new_root_dropped:fail

.PHONY: labeler-root-check

labeler-root-check:
	@rm -rf $(ROOT_CHECK_DIR) && mkdir -p $(ROOT_CHECK_DIR)
	@for copy in $(ROOT_CHECK_COPIES); do \
	  name=$${copy%%:*}; expect=$${copy#*:}; edit=tb/unit/labeler_$$name.sed; \
	  dir=$(ROOT_CHECK_DIR)/$$name; mkdir -p $$dir; \
	  if [ -f $$edit ]; then sed -f $$edit rtl/labeler.sv > $$dir/labeler.sv; \
	    ! cmp -s rtl/labeler.sv $$dir/labeler.sv \
	      || { echo "labeler-root-check: $$edit leaves rtl/labeler.sv unchanged" >&2; exit 1; }; \
	  else cp rtl/labeler.sv $$dir/labeler.sv; fi; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --assert -j $(UNIT_JOBS) --Mdir $$dir/obj \
	    --top-module hcfar_tb -o bench -Itb -Irtl -I. tb/unit/kit_cells.sv $(SRAM_MODELS) $(ROOT_CHECK_RTL) \
	    $$dir/labeler.sv tb/hcfar_tb_load_switch.sv tb/hcfar_tb.sv tb/unit/labeler_root_check.sv > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "labeler-root-check: $$name does not build" >&2; exit 1; }; \
	  got=pass; \
	  for run in $(ROOT_CHECK_RUNS); do \
	    timeout 900 $$dir/obj/bench +verilator+seed+1 +test=$$run +period_ns=7.843 > $$dir/$$run.log 2>&1; status=$$?; \
	    summary=$$(grep "^labeler_root_check:" $$dir/$$run.log | tail -1); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$dir/$$run.log && echo "$$summary" | grep -q ", 0 winners"; \
	    then verdict=pass; else verdict=fail; got=fail; fi; \
	    echo "  $$name $$run: $$verdict, $${summary:-no checker summary}"; \
	  done; \
	  if [ $$got = $$expect ]; then result=as-expected; else result=WRONG; fi; \
	  echo "labeler-root-check $$name: $$got, expected $$expect, $$result" | tee -a $(ROOT_CHECK_DIR)/summary.txt; \
	done
	@! grep -q "WRONG$$" $(ROOT_CHECK_DIR)/summary.txt \
	  || { echo "labeler-root-check: a copy did not end as expected, logs in $(ROOT_CHECK_DIR)" >&2; exit 1; }
