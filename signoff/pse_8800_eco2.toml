include = "signoff/pse_8800.limits.toml"
name = "pse_8800-eco2"
# the patched copy of the checkout, with its file paths taken from the project's root
design = "build/pse_8800/eco2/design.json"

# the netlist resynthesized from the patched RTL is the one the layout is proved against
[files]
synth = "build/pse_8800/results/asap7/pse/eco2/1_2_yosys.v"
odb = "build/pse_8800/results/asap7/pse/eco2/6_final.odb"
gds = "build/pse_8800/results/asap7/pse/eco2/6_final.gds"

[frozen]
start = "build/pse_8800/results/asap7/pse/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_channel*.u_counters.cap_flag*", "u_channel*.u_counters.cap_clear_q*", "u_csr.cap_clear*"]
reason = "the prefix cap flag, its clear edge detector and the register file's clear strobes are new flops, which join existing clock leaves and so add sinks to the tree"

# The ECO adds or moves at most 2% of the instances of its start, whose placed count is the
# final count less the cells added plus the cells removed.
[[goal]]
figure = "eco_changed_cells_fraction"
value = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.02

# kit macros, with behavioural models of their own
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pse_8800_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_en is 0 in functional mode"

# reserved and fixed bits
[[allow]]
what = "constant_output"
names = ["m0_desc_data[12]", "m0_desc_data[13]", "m0_desc_data[14]", "m0_desc_data[15]",
         "m1_desc_data[12]", "m1_desc_data[13]", "m1_desc_data[14]", "m1_desc_data[15]",
         "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "descriptor bits 15:12 are reserved and read 0, and the register file answers OKAY or SLVERR, whose low bit is 0"
