# Speed grade for DDR5-8800 memory fabrics: core_clk at 1.1 GHz, one-eighth of 8,800 MT/s.
# Same function, outline, macros, pins and outside delays as pse; only the periods shrink.
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, pse's figures scaled by the clock (1.1 / 1.0667)
[power.macro_mw]
fakeram7_64x256 = 6.2
fakeram_256x128 = 5.2
fakeregfile_128x64 = 2.1

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.81818
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register port
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# stream ports and the rest: the neighbours keep the outside delays that they have in pse
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained rate, per cycle as in pse
[[goal]]
figure = "bench_long_beats_per_kcycle"
min = 990

[[goal]]
figure = "short_value_rate"
value = "bench_short_values_per_kcycle / bench_packer_width"
min = 990

# the outline of pse, frozen at its RTL freeze: 252.56 x 328.32 um
[[goal]]
figure = "die_area_um2"
min = 82920
max = 82921
