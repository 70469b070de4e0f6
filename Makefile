# ----------------------------------------------------------------------------
# Makefile  Flow, views and checks of deint
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
KIT        = $(FLOW_HOME)/platforms/asap7
GRADE      = build/grade/asap7
THREADS    = 4

# The platform sets its own list, so this one goes on the flow's command line.
# DFFHQx4 has no scan twin, and scan flops enter only by the scan scripts.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's steps run in sequence. -j1 keeps a parallel make (make -j2 ci) from
# racing on files that a step writes besides its target.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all grade ci
all: top-eco

# ============================================================================
# Grade
# ============================================================================

grade: $(GRADE)/grade.sdc

$(GRADE)/grade.sdc: flow/grade.py
	python3 flow/grade.py $(KIT) $(GRADE) --jobs $(THREADS)

# ============================================================================
# Stage stamps
# ============================================================================

# A stage is redone when the content of its inputs changes, whatever the file
# dates say (scripts/stage_stamps.py).
STAMPS    = python3 scripts/stage_stamps.py --setting '$(DONT_USE)'
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ============================================================================
# Slice
# ============================================================================

# The finishing stage swaps thresholds on the routed layout ahead of its
# report (flow/deint_slice/eco.tcl). The hook is named here rather than in
# config.mk, since any change there redoes synthesis; its file is an input of
# the finishing stage alone.
SLICE_FLOW    = $(ORFS) DESIGN_CONFIG=flow/deint_slice/config.mk WORK_HOME=build/deint_slice \
                PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/deint_slice/eco.tcl
SLICE_RESULTS = build/deint_slice/results/asap7/deint_slice/base
SLICE_VIEWS   = $(SLICE_RESULTS)/deint_slice.lef $(foreach corner,slow typical fast,$(SLICE_RESULTS)/deint_slice_$(corner).lib)

SLICE_STAGE_INPUTS = \
  --synth     $(call json_files,designs/deint_slice.json) flow/deint_slice/config.mk \
              flow/deint_slice/func.sdc flow/grade.py \
  --floorplan flow/deint_slice/floorplan.tcl flow/deint_slice/pdn.tcl flow/deint_slice/setup.tcl \
              flow/scan_replace.tcl flow/pdn_check.tcl \
  --place     flow/deint_slice/pins.tcl flow/scan_stitch.tcl flow/supplies.tcl \
  --cts       flow/deint_slice/cts.mk flow/post_cts.tcl flow/deint_slice/post_cts.tcl \
              flow/deint_slice/repair.tcl \
  --route     flow/deint_slice/route.mk flow/deint_slice/pre_grt.tcl \
  --finish    flow/deint_slice/eco.tcl \
  --views     flow/abstract.tcl

.PHONY: slice-stamps slice-synth slice-floorplan slice-global-place slice-place slice-placed-report
.PHONY: slice-cts slice-global-route slice-route slice-final slice-abstract check-floorplan clean-slice

slice-stamps: grade
	$(STAMPS) --work build/deint_slice --stamp build/stamps/deint_slice.json \
	  --view-files $(SLICE_VIEWS) $(SLICE_STAGE_INPUTS)

slice-synth: slice-stamps
	$(SLICE_FLOW) synth

slice-floorplan: slice-stamps
	$(SLICE_FLOW) floorplan

slice-global-place: slice-stamps
	$(SLICE_FLOW) 3_3_place_gp

slice-place: slice-stamps
	$(SLICE_FLOW) place place_repair_timing

slice-placed-report: slice-place
	$(SLICE_FLOW) PLACED_STAGE=3_6_place_repair_timing RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report run
	PICTURE_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb \
	  PICTURE_PNG=build/deint_slice/reports/asap7/deint_slice/base/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

slice-cts: slice-stamps
	$(SLICE_FLOW) cts

# Global routing alone, to judge it before detailed routing
slice-global-route: slice-stamps
	$(SLICE_FLOW) grt

slice-route: slice-stamps
	$(SLICE_FLOW) route

# Layout, netlist and parasitics of the routed slice
slice-final: slice-stamps
	$(SLICE_FLOW) finish
	PICTURE_ODB=$(SLICE_RESULTS)/6_final.odb \
	  PICTURE_PNG=build/deint_slice/reports/asap7/deint_slice/base/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Views for the top, one Liberty file a corner, each in a session of its own.
# The release takes them from the routed slice; CI from global placement.
SLICE_ABSTRACT_SOURCE ?= 6_final

slice-abstract: slice-stamps
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/deint_slice.lef SLICE_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE)

$(SLICE_RESULTS)/deint_slice.lef: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

$(SLICE_RESULTS)/6_final.odb:
	$(SLICE_FLOW) finish

$(SLICE_RESULTS)/3_3_place_gp.odb:
	$(SLICE_FLOW) 3_3_place_gp

check-floorplan:
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(or $(CHECK_ODB),$(SLICE_RESULTS)/3_3_place_gp.odb) run

clean-slice:
	rm -rf build/deint_slice build/stamps/deint_slice.json

# ============================================================================
# Top
# ============================================================================

# As at the slice, the finishing stage's hook is named here: the repair of
# the routed top ahead of the final report (flow/deint/eco.tcl), which sources
# the supply layers' resistance (flow/deint/layer_rc.tcl) first.
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=flow/deint/config.mk WORK_HOME=build/deint \
              PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/deint/eco.tcl
TOP_RESULTS = build/deint/results/asap7/deint/base

TOP_STAGE_INPUTS = \
  --synth     $(call json_files,designs/deint.json) flow/deint/config.mk flow/deint/func.sdc \
              flow/grade.py $(SLICE_VIEWS) \
  --floorplan flow/deint/floorplan.tcl flow/deint/outline.py flow/deint/pdn.tcl flow/deint/setup.tcl \
              flow/scan_replace.tcl flow/pdn_check.tcl \
  --place     flow/deint/pins.tcl flow/deint/regions_off.tcl flow/deint/stage_chains.tcl flow/deint/scan_order.tcl \
              flow/deint/drive.tcl \
              flow/supplies.tcl \
  --cts       flow/post_cts.tcl flow/deint/pre_cts.tcl flow/deint/post_cts.tcl flow/deint/balance.tcl \
  --route     flow/deint/pre_grt.tcl flow/deint/route.mk flow/deint/guides.tcl \
  --finish    flow/deint/eco.tcl flow/deint/layer_rc.tcl flow/deint/late_repair.tcl

.PHONY: top-stamps top-synth top-floorplan top-place top-placed-report top-global-route top-final top-eco clean-top

top-stamps: slice-abstract
	$(STAMPS) --work build/deint --stamp build/stamps/deint.json $(TOP_STAGE_INPUTS)

top-synth: top-stamps
	$(TOP_FLOW) synth

top-floorplan: top-stamps
	$(TOP_FLOW) floorplan

top-place: top-stamps
	$(TOP_FLOW) place place_repair_timing

top-placed-report: top-place
	$(TOP_FLOW) PLACED_STAGE=3_6_place_repair_timing RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report run
	PICTURE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb PICTURE_WIDTH=6000 \
	  PICTURE_PNG=build/deint/reports/asap7/deint/base/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Global routing alone, to judge it before detailed routing
top-global-route: top-stamps
	$(TOP_FLOW) grt

top-final: top-stamps
	$(TOP_FLOW) finish
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_WIDTH=6000 \
	  PICTURE_PNG=build/deint/reports/asap7/deint/base/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# The top's last stage: setup of the clk and axil_clk crossings by threshold
# swaps on the finished layout, which keep every place and wire
# (flow/deint/eco_crossings.tcl). It works in a folder of its own and writes
# the top's final files there; it is redone when the finishing stage's files
# or its scripts change.
TOP_ECO        = $(ORFS) DESIGN_CONFIG=flow/deint/config.mk WORK_HOME=build/deint_eco
TOP_FINAL      = build/deint_eco/results/asap7/deint/base
TOP_ECO_INPUTS = $(foreach kind,odb sdc spef,$(TOP_RESULTS)/6_final.$(kind)) \
                 flow/deint/eco_crossings.tcl flow/deint/late_repair.tcl

top-eco: top-final
	$(STAMPS) --work build/deint_eco --stamp build/stamps/deint_eco.json --synth $(TOP_ECO_INPUTS)
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/6_final.gds:
	mkdir -p $(TOP_FINAL)
	for kind in odb sdc spef; do \
	  ln -sf $(CURDIR)/$(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/routed.$$kind || exit 1; \
	done
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/deint/eco_crossings.tcl RUN_LOG_NAME_STEM=eco_crossings run
	$(TOP_ECO) do-gds
	PICTURE_ODB=$(TOP_FINAL)/6_final.odb PICTURE_WIDTH=6000 \
	  PICTURE_PNG=build/deint_eco/reports/asap7/deint/base/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

clean-top:
	rm -rf build/deint build/deint_eco build/stamps/deint.json build/stamps/deint_eco.json

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS, then the sign-off command and the project's own checks.
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did.
SIGNOFF_STEPS = signoff-slice signoff-top \
                scan-flush-slice scan-flush-top reset-xcheck-slice reset-xcheck-top \
                clock-layers-slice clock-layers-top slvt-share-slice slvt-share-top \
                floorplan-figures-slice floorplan-figures-top flat-timing

.PHONY: signoff signoff-slice signoff-top

signoff: top-eco
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-slice: slice-final
	signoff run signoff/deint_slice.toml -j $(THREADS)

signoff-top: top-eco
	signoff run signoff/deint.toml -j $(THREADS)

# ============================================================================
# Reference model
# ============================================================================

.PHONY: model

model:
	mkdir -p build/model
	python3 model/run.py --out build/model

# ============================================================================
# Continuous integration
# ============================================================================

# The slice, the main partition, goes through global placement; the top is
# synthesized against the views of that placement and checked early.
.PHONY: ci ci-signoff ci-slice ci-top

ci: ci-signoff ci-top

# Mutants run from the first landing whose bench passes, coverage from the
# RTL freeze.
ci-signoff: grade
	signoff run signoff/deint_slice.toml -j 6 --only lock,design,bench,coverage,mutants
	signoff run signoff/deint.toml -j 6 --only lock,design,bench,coverage,mutants

ci-slice: slice-stamps
	$(SLICE_FLOW) 3_3_place_gp
	signoff run signoff/deint_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb

ci-top: ci-slice
	$(MAKE) top-synth SLICE_ABSTRACT_SOURCE=3_3_place_gp
	signoff run signoff/deint.toml --early $(TOP_RESULTS)/1_2_yosys.v

# ============================================================================
# Own checks
# ============================================================================

include scripts/simulation.mk
include scripts/layout_checks.mk
