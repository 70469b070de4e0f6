# ----------------------------------------------------------------------------
# deint.toml  Sign-off configuration of the top
# ----------------------------------------------------------------------------

include = ["signoff/deint.limits.toml", "signoff/deint.power.toml"]
design  = "designs/deint.json"

# The top holds 146,000 cells and six slices; its tools get three times the
# usual time.
patience = 3

# axil_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Clocks, resets and test ports in operation, and the functional ports in the
# shift mode, where they keep their operating budgets (at least 380 ps).
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]
lib   = { typical = "build/grade/asap7/lib/NLDM/fakeram7_128x64.lib" }

[[macro]]
name = "deint_slice"
lef  = "build/deint_slice/results/asap7/deint_slice/base/deint_slice.lef"
gds  = "build/deint_slice/results/asap7/deint_slice/base/6_final.gds"

[macro.lib]
slow    = "build/deint_slice/results/asap7/deint_slice/base/deint_slice_slow.lib"
typical = "build/deint_slice/results/asap7/deint_slice/base/deint_slice_typical.lib"
fast    = "build/deint_slice/results/asap7/deint_slice/base/deint_slice_fast.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplanning and the chains stitched after global placement (flow/scan_replace.tcl, flow/deint/scan_order.tcl)"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/deint/results/asap7/deint/base/1_2_yosys.v"
odb   = "build/deint/results/asap7/deint/base/6_final.odb"
gds   = "build/deint/results/asap7/deint/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/deint/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/deint/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners, from the graded copy of the kit (make grade)
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/grade/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "TT"
lib  = ["build/grade/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]

[[corner]]
name = "FF"
lib  = ["build/grade/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
        "build/grade/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
