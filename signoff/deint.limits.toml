# deint: the top, with its slices hardened
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 of the top's own logic

[timing]
max_slew_ns = 0.1                  # data nets; clock nets are held to 60 ps by the SDC

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.886                  # 530 MHz, the core clock divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.4                  # the top's share of 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_in_llr_per_kcycle"
min = 32000                        # 32 LLRs a cycle accepted on the stream

[[goal]]
figure = "bench_out_llr_per_kcycle"
min = 32000                        # 32 LLRs a cycle delivered on the four decoder ports
