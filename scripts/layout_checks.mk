# ----------------------------------------------------------------------------
# layout_checks.mk  Own checks on the layout databases
# ----------------------------------------------------------------------------

CHECKS         = build/checks
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads 1

# Databases and netlists checked, by default the final ones
SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
TOP_ODB   ?= $(TOP_FINAL)/6_final.odb

.PHONY: clock-layers-slice clock-layers-top slvt-share-slice slvt-share-top
.PHONY: floorplan-figures-slice floorplan-figures-top flat-timing

# ============================================================================
# Clock layers
# ============================================================================

clock-layers-slice:
	mkdir -p $(CHECKS)/deint_slice
	set -o pipefail; CHECK_ODB=$(SLICE_ODB) CLOCK_PORTS=clk CLOCK_LAYERS="M5 M6" \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl | tee $(CHECKS)/deint_slice/clock_layers.rpt

clock-layers-top:
	mkdir -p $(CHECKS)/deint
	set -o pipefail; CHECK_ODB=$(TOP_ODB) CLOCK_PORTS="clk axil_clk" CLOCK_LAYERS="M6 M7" \
	  $(OPENROAD_CHECK) scripts/clock_layers.tcl | tee $(CHECKS)/deint/clock_layers.rpt

# ============================================================================
# Threshold voltages
# ============================================================================

slvt-share-slice:
	mkdir -p $(CHECKS)/deint_slice
	set -o pipefail; CHECK_ODB=$(SLICE_ODB) \
	  $(OPENROAD_CHECK) scripts/slvt_share.tcl | tee $(CHECKS)/deint_slice/slvt_share.rpt

slvt-share-top:
	mkdir -p $(CHECKS)/deint
	set -o pipefail; CHECK_ODB=$(TOP_ODB) \
	  $(OPENROAD_CHECK) scripts/slvt_share.tcl | tee $(CHECKS)/deint/slvt_share.rpt

# ============================================================================
# Floorplan figures
# ============================================================================

# The halo is the slice flow's own setting.
SLICE_HALO            = $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/deint_slice/config.mk)
UTILIZATION_TOLERANCE ?= 2

floorplan-figures-slice:
	mkdir -p $(CHECKS)/deint_slice
	set -o pipefail; CHECK_ODB=$(SLICE_ODB) FLOORPLAN_LEVEL=slice MACRO_HALO="$(SLICE_HALO)" \
	  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(OPENROAD_CHECK) scripts/floorplan_figures.tcl | tee $(CHECKS)/deint_slice/floorplan_figures.rpt

floorplan-figures-top:
	mkdir -p $(CHECKS)/deint
	set -o pipefail; CHECK_ODB=$(TOP_ODB) FLOORPLAN_LEVEL=top SLICE_MASTER=deint_slice SLICE_COUNT=6 \
	  $(OPENROAD_CHECK) scripts/floorplan_figures.tcl | tee $(CHECKS)/deint/floorplan_figures.rpt

# ============================================================================
# Flat timing
# ============================================================================

# The mode SDCs source the grade fragment, so it is built first.
flat-timing: grade
	mkdir -p $(CHECKS)/deint/flat_timing
	set -o pipefail; TIMING_CONFIG=signoff/deint.toml \
	  TOP_NETLIST=$(TOP_FINAL)/6_final.v TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  SLICE_MODULE=deint_slice SLICE_COUNT=6 CORE_CLOCK=clk REGISTER_CLOCK=axil_clk \
	  FLAT_CORNERS="SS FF" REPORT_DIR=$(CHECKS)/deint/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl | tee $(CHECKS)/deint/flat_timing/flat_timing.log

# ============================================================================
# Bump feed points
# ============================================================================

# Writes signoff/deint.power.toml, which is committed; run again when the top's
# grid or outline changes.
.PHONY: power-sources
power-sources:
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/deint.power.toml \
	  $(OPENROAD_CHECK) scripts/power_sources.tcl
