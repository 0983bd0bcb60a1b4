# Metal-only release: release 1.2's top rebuilt as the base, the patch list applied to its routed
# database, and the patched top's netlist, GDS, views and reports
#
# make base       release 1.2's top from its own register file (base/release-1.2), on DET as the
#                 flow builds it; both ECO databases must equal the release's, byte for byte
# make metal-eco  the patched top in build/eco/hcfar, beside the synthesized new RTL

BASE_BUILD  := build/base
ECO_BUILD   := build/eco
ECO_B       := $(ECO_BUILD)/hcfar
ECO_PATCH   := flow/hcfar/eco_1.3.txt
BASE_APB    := base/release-1.2/apb_regs.sv

# ECO databases of release 1.2 (runs/2026-12-22-release-1.2.rst) and the DEF that the flow wrote
# beside each, which the frozen checks read
BASE_MD5_hcfar         := 274672f6110aff2aae48b67afe27f60e
BASE_MD5_hcfar_det     := fdb127e3a6209fcdbd04ce2cfe88aec7
BASE_DEF_MD5_hcfar     := ac6cc7a63a190ce19af100437fd31706
BASE_DEF_MD5_hcfar_det := b71fda1a6a3a3b22c6d288dd5dd41900
BASE_NETLIST_MD5_hcfar_det := bf986f937ee87d2f7fd62cb1ee092972

FLOW_METAL_ECO := flow/metal_eco.tcl flow/setup.tcl $(wildcard flow/hcfar/*.tcl)

.PHONY: base metal-eco

# The base top, and DET's start for its frozen check, each compared with the release
# The release was built at 8 threads, and the layout repeats byte for byte only at the same count:
# DET too must be built at 8 (the default)
BASE_THREADS := 8

base:
	@$(MAKE) --no-print-directory gds LEVEL=hcfar FLOW_BUILD=$(BASE_BUILD) DET_BUILD=$(FLOW_BUILD)/hcfar_det \
	  APB_REGS=$(BASE_APB) THREADS=$(BASE_THREADS)
	@$(MAKE) --no-print-directory netlist STAGE=eco LEVEL=hcfar_det
	@mkdir -p $(BASE_BUILD)/hcfar_det
	@for file in eco.odb eco.def eco.v; do cmp -s $(FLOW_BUILD)/hcfar_det/$$file $(BASE_BUILD)/hcfar_det/$$file \
	  || cp $(FLOW_BUILD)/hcfar_det/$$file $(BASE_BUILD)/hcfar_det/$$file; done
	@for file in hcfar/eco.odb hcfar/eco.def hcfar_det/eco.odb hcfar_det/eco.def hcfar_det/eco.v; do \
	  sum=$$(md5sum < $(BASE_BUILD)/$$file | cut -d' ' -f1); \
	  case $$file in \
	    hcfar/eco.odb) want=$(BASE_MD5_hcfar);; hcfar_det/eco.odb) want=$(BASE_MD5_hcfar_det);; \
	    hcfar/eco.def) want=$(BASE_DEF_MD5_hcfar);; hcfar_det/eco.def) want=$(BASE_DEF_MD5_hcfar_det);; \
	    *) want=$(BASE_NETLIST_MD5_hcfar_det);; esac; \
	  if [ "$$sum" = "$$want" ]; then echo "base: $$file $$sum, release 1.2's"; \
	  else echo "base: $$file $$sum is not release 1.2's $$want" >&2; exit 1; fi; \
	done

metal-eco: base
	@$(MAKE) --no-print-directory LEVEL=hcfar FLOW_BUILD=$(ECO_BUILD) DET_BUILD=$(FLOW_BUILD)/hcfar_det synth
	@$(MAKE) --no-print-directory LEVEL=hcfar $(ECO_B)/final.gds $(ECO_B)/eco.v $(ECO_B)/reports/eco_ir.txt \
	  $(ECO_B)/hcfar.lef

# Defined for the top's own build folder alone, where the flow's rules don't name the same files
ifeq ($(LEVEL)$(filter $(ECO_B),$(B)),hcfar)
$(ECO_B)/eco.sha: FORCE
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	@$(STAMP) $@ $(BASE_BUILD)/hcfar/eco.odb $(ECO_PATCH) $(SDC_hcfar) $(FLOW_COMMON) $(FLOW_METAL_ECO) \
	  $(DET_ABSTRACT) $(DET_LIBS) tools/tools.mk --text "hcfar $(call tool_versions)"

$(ECO_B)/eco.odb: $(ECO_B)/eco.sha
	@echo "metal ECO of hcfar on release 1.2, log in $(ECO_B)/logs/eco.log"
	@BUILD_DIR=$(ECO_B) ECO_START=$(BASE_BUILD)/hcfar/eco.odb ECO_PATCH=$(ECO_PATCH) \
	  $(call layout,flow/metal_eco.tcl,$(ECO_B)/logs/eco.log) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_B)/logs/eco.log; exit 1; }
	@cat $(ECO_B)/reports/eco_summary.txt
	@for corner in slow fast typ; do \
	  BUILD_DIR=$(ECO_B) STAGE=eco CORNER=$$corner $(call layout,flow/corner_report.tcl,$(ECO_B)/logs/eco_$$corner.log) \
	    > /dev/null 2>&1 || { tail -20 $(ECO_B)/logs/eco_$$corner.log; exit 1; }; \
	  cat $(ECO_B)/reports/eco_$$corner.txt; \
	done

$(ECO_B)/eco.v: $(ECO_B)/eco.odb flow/netlist.tcl
	@BUILD_DIR=$(ECO_B) STAGE=eco $(call layout,flow/netlist.tcl,$(ECO_B)/logs/netlist_eco.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_B)/logs/netlist_eco.log; exit 1; }

$(ECO_B)/final.def: $(ECO_B)/eco.odb
	cp $(ECO_B)/eco.def $@.tmp && mv $@.tmp $@

$(ECO_B)/final.gds: $(ECO_B)/final.def scripts/def2gds.py $(GDS_FILES)
	@echo "GDS of the patched hcfar, log in $(ECO_B)/logs/gds.log"
	@$(PYTHON) scripts/def2gds.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(DET_ABSTRACT) \
	  --gds $(GDS_FILES) --map $(LAYER_MAP) $(GDS_SAME_LAYERS:%=--same-layer %) --out $@.tmp > $(ECO_B)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_B)/logs/gds.log; exit 1; }
	@mv $@.tmp $@
	@grep "^def2gds" $(ECO_B)/logs/gds.log

$(ECO_B)/reports/eco_ir.txt: $(ECO_B)/eco.odb flow/grid.tcl flow/ir.tcl flow/setup.tcl $(wildcard flow/hcfar/*.tcl)
	@echo "IR drop of the patched hcfar, log in $(ECO_B)/logs/ir.log"
	@BUILD_DIR=$(ECO_B) $(call layout,flow/grid.tcl,$(ECO_B)/logs/ir.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_B)/logs/ir.log; exit 1; }
	@cat $@

$(ECO_B)/hcfar.lef $(ECO_B)/hcfar.v $(ECO_B)/hcfar_slow.lib $(ECO_B)/hcfar_fast.lib $(ECO_B)/hcfar_typ.lib &: \
	  $(ECO_B)/eco.odb flow/views.tcl
	@for corner in slow fast typ; do \
	  echo "timing view of the patched hcfar at $$corner, log in $(ECO_B)/logs/views_$$corner.log"; \
	  BUILD_DIR=$(ECO_B) CORNER=$$corner TIMING_VIEWS=1 $(call layout,flow/views.tcl,$(ECO_B)/logs/views_$$corner.log) \
	    > /dev/null 2>&1 || { tail -20 $(ECO_B)/logs/views_$$corner.log; exit 1; }; \
	done
endif

# Pictures of the patched top's strip with the touched nets alone drawn: the register file and
# spare_000 in the west, spare_001 in the east. They are committed, and each says in its PNG
# comment that this target made it and from which ECO stage.
ECO_PICTURES := west:100,0,1000,90:2400 east:2500,0,2620,90:1200
ECO_IMAGE_NOTE = generated by make eco-images at commit $(shell git rev-parse --short HEAD) from the metal ECO stage \
	stamped $(shell cut -c1-12 $(ECO_B)/eco.sha 2>/dev/null)

.PHONY: eco-images
eco-images:
	@$(MAKE) --no-print-directory LEVEL=hcfar metal-eco
	@mkdir -p doc/images
	@nets="$$(awk '$$1 !~ /^spare_|\\/ { print $$1 }' $(ECO_B)/reports/eco_nets.txt | tr '\n' ' ')"; \
	for picture in $(ECO_PICTURES); do \
	  side=$${picture%%:*}; rest=$${picture#*:}; area=$${rest%%:*}; width=$${rest#*:}; \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_B)/final.def PICTURE=$(ECO_B)/eco_$$side.png PICTURE_AREA="$${area//,/ }" \
	    PICTURE_WIDTH=$$width PICTURE_NETS="$$nets" $(OPENROAD) -gui -no_init -no_splash -exit flow/eco_picture.tcl \
	    > $(ECO_B)/logs/picture_eco_$$side.log 2>&1 || { tail -20 $(ECO_B)/logs/picture_eco_$$side.log; exit 1; }; \
	  convert $(ECO_B)/eco_$$side.png -colors 64 -set comment "$(ECO_IMAGE_NOTE)" PNG8:doc/images/hcfar_eco_$$side.png; \
	done
