# ----------------------------------------------------------------------------
# simulation.mk  Scan flush and reset simulations
# ----------------------------------------------------------------------------

CHECKS      = build/checks
CELL_MODELS = $(KIT)/verilog/stdcell
SRAM_MODEL  = rtl/sim/fakeram7_128x64.sv
SIM_THREADS = 3

.PHONY: scan-flush-slice scan-flush-top reset-xcheck-slice reset-xcheck-top

# ============================================================================
# Scan flush
# ============================================================================

FLUSH = python3 scripts/scan_flush.py --models $(CELL_MODELS) --macro-model $(SRAM_MODEL) \
        --simulator verilator --threads $(SIM_THREADS)

scan-flush-slice:
	$(FLUSH) --level deint_slice --netlist $(SLICE_RESULTS)/6_final.v \
	  --shift-sdc flow/deint_slice/shift.sdc --out $(CHECKS)/scan_flush_slice --timeout 3600

scan-flush-top:
	$(FLUSH) --level deint --netlist $(TOP_FINAL)/6_final.v --netlist $(SLICE_RESULTS)/6_final.v \
	  --shift-sdc flow/deint/shift.sdc --out $(CHECKS)/scan_flush_top --timeout 7200

# ============================================================================
# Reset
# ============================================================================

# The synthesized netlist is always checked, the final one once the flow has
# written it.
XCHECK = python3 scripts/reset_xcheck.py --models $(CELL_MODELS) --macro-model $(SRAM_MODEL) \
         --interface doc/interface.rst

reset-xcheck-slice:
	$(XCHECK) --level deint_slice --rtl rtl/deint_slice.sv --design designs/deint_slice.json \
	  --netlist $(SLICE_RESULTS)/1_2_yosys.v --out $(CHECKS)/reset_xcheck_slice/synthesis
	if [ -f $(SLICE_RESULTS)/6_final.v ]; then \
	  $(XCHECK) --level deint_slice --rtl rtl/deint_slice.sv --design designs/deint_slice.json \
	    --netlist $(SLICE_RESULTS)/6_final.v --out $(CHECKS)/reset_xcheck_slice/final; \
	else \
	  echo "reset_xcheck: final netlist of deint_slice missing"; exit 1; \
	fi

reset-xcheck-top:
	$(XCHECK) --level deint --rtl rtl/deint.sv --design designs/deint.json \
	  --netlist $(TOP_RESULTS)/1_2_yosys.v --netlist $(SLICE_RESULTS)/1_2_yosys.v \
	  --out $(CHECKS)/reset_xcheck_top/synthesis
	if [ -f $(TOP_FINAL)/6_final.v ] && [ -f $(SLICE_RESULTS)/6_final.v ]; then \
	  $(XCHECK) --level deint --rtl rtl/deint.sv --design designs/deint.json \
	    --netlist $(TOP_FINAL)/6_final.v --netlist $(SLICE_RESULTS)/6_final.v \
	    --out $(CHECKS)/reset_xcheck_top/final; \
	else \
	  echo "reset_xcheck: final netlists of deint missing"; exit 1; \
	fi
