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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY (0) or SLVERR (2) and never EXOKAY or DECERR, so bit 0 of each response is 0 (interface, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]",
          "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable field in these bits, and bytes 2 and 3 hold no writable field (interface, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[78]", "s_axis_tuser[79]"]
reason = "descriptor bits 79:78 are reserved and ignored (interface, section 2.3)"

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_axil_reset_sync.first_stage", "u_counter_reset_sync.first_stage"]
reason = "the AXI4-Lite reset passes a two-stage synchronizer on its fall and on its rise in each domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["g_port_reset[*].u_port_reset_sync.first_stage", "u_core_reset_sync.first_stage", "u_stream_reset_sync.first_stage"]
reason = "the core reset passes a two-stage synchronizer on its fall and on its rise in each domain that it resets, for the core, the stream port and each decoder port"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
reason = "the scan inputs pass to the slices' chains, whose first flops take them only with scan_en at 1; in operation scan_en is held at 0 and the shift mode times them against clk"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The top's last stage, the crossings' threshold swaps on the finished layout
# (Makefile, top-eco), writes the final files in a folder of its own.
[files]
synth = "build/deint/results/asap7/deint/base/1_2_yosys.v"
odb   = "build/deint_eco/results/asap7/deint/base/6_final.odb"
gds   = "build/deint_eco/results/asap7/deint/base/6_final.gds"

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
