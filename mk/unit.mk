# Unit benches, built and run in Verilator as sign-off runs the benches

UNIT_DIR    ?= build/unit
UNIT_JOBS   ?= 4
UNIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_MBIST_FILES := rtl/hcfar_pkg.sv rtl/clock_gate.sv rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/sram_2p_512x16.sv rtl/mbist.sv \
	tb/hcfar_bist_schedule.sv tb/unit/mbist_tb.sv

.PHONY: unit-mbist

# The bench passes only when its last line says so and the simulator exits 0.
unit-mbist:
	@mkdir -p $(UNIT_DIR)/mbist
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -j $(UNIT_JOBS) --Mdir $(UNIT_DIR)/mbist --top-module mbist_tb -o mbist_tb \
	  $(UNIT_CELL_MODELS) $(SRAM_MODELS) $(UNIT_MBIST_FILES) > $(UNIT_DIR)/mbist/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/mbist/build.log; exit 1; }
	@$(UNIT_DIR)/mbist/mbist_tb +verilator+seed+1 > $(UNIT_DIR)/mbist/run.log 2>&1; status=$$?; \
	  grep -vE "^(- |$$)" $(UNIT_DIR)/mbist/run.log | tail -40; \
	  [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |$$)' $(UNIT_DIR)/mbist/run.log | tail -1)" = "BENCH PASS" ] \
	  || { echo "unit-mbist: failed, log in $(UNIT_DIR)/mbist/run.log" >&2; exit 1; }
