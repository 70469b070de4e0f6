# deint_slice: the slice, hardened once and placed at the top
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[timing]
max_slew_ns = 0.1                  # data nets; clock nets are held to 60 ps by the SDC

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

[limits]
ir_drop_pct = 0.6                  # the slice's share of 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"
