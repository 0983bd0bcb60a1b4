# The kit's density rules on each level's unfilled GDS: make density [DENSITY_LEVELS="hcfar_det hcfar"]

DENSITY_LEVELS  ?= hcfar_det hcfar
DENSITY_OUT     ?= build/density
DENSITY_RUNNER  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_RULES   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_MINUTES ?= 120
density_gds      = $(if $(DENSITY_GDS),$(DENSITY_GDS),$(FLOW_BUILD)/$(1)/final.gds)

# The runner exits 1 on any marker, minimum-density shortfalls included, and also when it fails,
# so its exit status alone decides nothing: scripts/density.py reads the deck's log and database
# and fails on a marker of any rule that is not a minimum-density rule (runs/2026-12-23-density.rst).
.PHONY: density
density: $(DENSITY_LEVELS:%=density-%)

density-%: FORCE
	@test -f $(call density_gds,$*) || { echo "density: $(call density_gds,$*) is missing" >&2; exit 1; }
	@rm -rf $(DENSITY_OUT)/$*
	@mkdir -p $(DENSITY_OUT)/$*
	@echo "density of $(call density_gds,$*) from $$(date +%T), log in $(DENSITY_OUT)/$*/console.log"

	@/usr/bin/time -f "%e s, %M kB" -o $(DENSITY_OUT)/$*/time.txt \
	  timeout $(DENSITY_MINUTES)m $(PYTHON) $(DENSITY_RUNNER) --path=$(call density_gds,$*) --topcell=$* \
	    --run_dir=$(DENSITY_OUT)/$* --density_only --density_thr=$(THREADS) --drc_json=$(DENSITY_RULES) \
	    > $(DENSITY_OUT)/$*/console.log 2>&1; status=$$?; \
	  echo "density run of $*: exit $$status, $$(tail -1 $(DENSITY_OUT)/$*/time.txt)"; \
	  case $$status in 0|1) ;; 124) echo "density: stopped after $(DENSITY_MINUTES) min" >&2; exit 1;; \
	    *) echo "density: the runner ended with $$status" >&2; exit 1;; esac

	@$(PYTHON) scripts/density.py windows $(call density_gds,$*) --top $* --rules $(DENSITY_RULES) \
	  --out $(DENSITY_OUT)/$*/windows.txt
	@$(PYTHON) scripts/density.py report $(DENSITY_OUT)/$* --top $* --level $* \
	  --windows $(DENSITY_OUT)/$*/windows.txt --console $(DENSITY_OUT)/$*/console.log --out $(DENSITY_OUT)/$*.txt
