name,figure,value
pse,bench_cycles,1627
pse,bench_long_beats_per_kcycle,997
pse,bench_packer_width,2
pse,bench_short_values_per_kcycle,1990
pse,cell_area_um2,14482.8
pse,core_area_um2,81669.8
pse,die_area_um2,82920.5
pse,excepted_endpoints,0
pse,exceptions,2
pse,hold_slack_ns,0.001445
pse,period_ns,0.9375
pse,power_mw,204.803
pse,setup_slack_ns,0.016414
pse,short_value_rate,995
pse,synth_cells,88522
pse,timed_endpoints,88310
pse,wire_length_um,719220
