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
all: top-place

# ============================================================================
# Grade
# ============================================================================

grade: $(GRADE)/grade.sdc

$(GRADE)/grade.sdc: flow/grade.py
	python3 flow/grade.py $(KIT) $(GRADE) --jobs $(THREADS)

# ============================================================================
# Slice
# ============================================================================

SLICE_FLOW    = $(ORFS) DESIGN_CONFIG=flow/deint_slice/config.mk WORK_HOME=build/deint_slice
SLICE_RESULTS = build/deint_slice/results/asap7/deint_slice/base

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-placed-report
.PHONY: slice-abstract check-floorplan clean-slice

slice-synth: grade
	$(SLICE_FLOW) synth

slice-floorplan: grade
	$(SLICE_FLOW) floorplan

slice-global-place: grade
	$(SLICE_FLOW) 3_3_place_gp

slice-place: grade
	$(SLICE_FLOW) place place_repair_timing

slice-placed-report: slice-place
	$(SLICE_FLOW) PLACED_STAGE=3_6_place_repair_timing RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report run
	PICTURE_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb \
	  PICTURE_PNG=build/deint_slice/reports/asap7/deint_slice/base/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Views for the top, one Liberty file a corner, each in a session of its own
SLICE_ABSTRACT_SOURCE ?= 3_6_place_repair_timing

slice-abstract: $(SLICE_RESULTS)/deint_slice.lef

$(SLICE_RESULTS)/deint_slice.lef: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

$(SLICE_RESULTS)/3_6_place_repair_timing.odb:
	$(MAKE) slice-place

$(SLICE_RESULTS)/3_3_place_gp.odb:
	$(MAKE) slice-global-place

check-floorplan:
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(or $(CHECK_ODB),$(SLICE_RESULTS)/3_3_place_gp.odb) run

clean-slice:
	rm -rf build/deint_slice

# ============================================================================
# Top
# ============================================================================

TOP_FLOW    = $(ORFS) DESIGN_CONFIG=flow/deint/config.mk WORK_HOME=build/deint
TOP_RESULTS = build/deint/results/asap7/deint/base

.PHONY: top-synth top-floorplan top-place top-placed-report clean-top

top-synth: grade slice-abstract
	$(TOP_FLOW) synth

top-floorplan: grade slice-abstract
	$(TOP_FLOW) floorplan

top-place: grade slice-abstract
	$(TOP_FLOW) place

top-placed-report: top-place
	$(TOP_FLOW) PLACED_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report run
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb \
	  PICTURE_PNG=build/deint/reports/asap7/deint/base/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

clean-top:
	rm -rf build/deint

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

# Mutants run from the first landing whose bench passes.
ci-signoff: grade
	signoff run signoff/deint_slice.toml -j 6 --only lock,design,bench,mutants
	signoff run signoff/deint.toml -j 6 --only lock,design,bench,mutants

ci-slice: grade
	$(SLICE_FLOW) 3_3_place_gp
	signoff run signoff/deint_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb

ci-top: ci-slice
	$(MAKE) top-synth SLICE_ABSTRACT_SOURCE=3_3_place_gp
	signoff run signoff/deint.toml --early $(TOP_RESULTS)/1_2_yosys.v
