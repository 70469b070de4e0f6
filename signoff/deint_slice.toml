# ----------------------------------------------------------------------------
# deint_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------------

include = "signoff/deint_slice.limits.toml"
design  = "designs/deint_slice.json"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]
lib   = { typical = "build/grade/asap7/lib/NLDM/fakeram7_128x64.lib" }

# ----------------------------------------------------------------------------
# Port budgets of the slice
# ----------------------------------------------------------------------------

# 55% of the core period on each side; the top's flat timing checks the sum.
# Scan ports in shift mode have 55% of the shift period, which is longer.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplanning and the chains stitched after global placement (flow/scan_replace.tcl, flow/scan_stitch.tcl)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every level has the same test ports; the slice's clock gates take scan_en as their test enable, so test_mode has no load in the slice"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/deint_slice/results/asap7/deint_slice/base/1_2_yosys.v"
odb   = "build/deint_slice/results/asap7/deint_slice/base/6_final.odb"
gds   = "build/deint_slice/results/asap7/deint_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/deint_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/deint_slice/shift.sdc"]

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
