# Mukdahan-TFU bank partition (tfu_bank): the specification's limits.
# Source: the requirements, sections 1 (bank partition), 3 (size), 5 (targets).
kind = "block"
kit = "asap7"
cells = 52000                     # ceiling: twice the planned 26,000 cells of one bank partition

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M6"                  # partition routes M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0    # each bank SRAM

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937                 # 1.067 GHz
uncertainty_ns = [0.008, 0.028]   # hold, setup

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: a 2:1 rectangle at 52% starting utilisation, from the
# frozen RTL's cells, scan flops and both SRAMs (169.56 x 84.78 um die). The
# bounds hold the starting utilisation to about 50.5% to 53.5%.
[[goal]]
figure = "die_area_um2"
min = 13950
max = 14800
