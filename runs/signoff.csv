name,figure,value
pse,bench_cycles,1627
pse,bench_long_beats_per_kcycle,997
pse,bench_packer_width,2
pse,bench_short_values_per_kcycle,1990
pse,cell_area_um2,14482.8
pse,core_area_um2,81669.8
pse,die_area_um2,82920.5
pse,excepted_endpoints,0
pse,exceptions,1
pse,hold_slack_ns,0.001445
pse,period_ns,0.9375
pse,power_mw,204.803
pse,setup_slack_ns,0.016414
pse,short_value_rate,995
pse,synth_cells,88522
pse,timed_endpoints,109067
pse,wire_length_um,719220
pse-eco1,bench_cycles,1627
pse-eco1,bench_long_beats_per_kcycle,997
pse-eco1,bench_packer_width,2
pse-eco1,bench_short_values_per_kcycle,1990
pse-eco1,cell_area_um2,14488.5
pse-eco1,core_area_um2,81669.8
pse-eco1,die_area_um2,82920.5
pse-eco1,eco_changed_cells_fraction,0.0014077
pse-eco1,excepted_endpoints,0
pse-eco1,exceptions,1
pse-eco1,hold_slack_ns,0.001552
pse-eco1,period_ns,0.9375
pse-eco1,power_mw,204.816
pse-eco1,setup_slack_ns,0.016414
pse-eco1,short_value_rate,995
pse-eco1,synth_cells,88491
pse-eco1,timed_endpoints,109067
pse-eco1,wire_length_um,719714
pse-eco2,bench_cycles,1627
pse-eco2,bench_long_beats_per_kcycle,997
pse-eco2,bench_packer_width,2
pse-eco2,bench_short_values_per_kcycle,1990
pse-eco2,cell_area_um2,14496.8
pse-eco2,core_area_um2,81669.8
pse-eco2,die_area_um2,82920.5
pse-eco2,eco_changed_cells_fraction,0.001136
pse-eco2,excepted_endpoints,0
pse-eco2,exceptions,1
pse-eco2,hold_slack_ns,0.001599
pse-eco2,period_ns,0.9375
pse-eco2,power_mw,204.838
pse-eco2,setup_slack_ns,0.016414
pse-eco2,short_value_rate,995
pse-eco2,synth_cells,88886
pse-eco2,timed_endpoints,109097
pse-eco2,wire_length_um,721954
pse_8800,bench_cycles,1627
pse_8800,bench_long_beats_per_kcycle,997
pse_8800,bench_packer_width,2
pse_8800,bench_short_values_per_kcycle,1990
pse_8800,cell_area_um2,14620.6
pse_8800,core_area_um2,81669.8
pse_8800,die_area_um2,82920.5
pse_8800,excepted_endpoints,0
pse_8800,exceptions,2
pse_8800,hold_slack_ns,0.003811
pse_8800,period_ns,0.90909
pse_8800,power_mw,212.044
pse_8800,setup_slack_ns,0.027355
pse_8800,short_value_rate,995
pse_8800,synth_cells,88522
pse_8800,timed_endpoints,88364
pse_8800,wire_length_um,726357
pse_8800-eco1,bench_cycles,1627
pse_8800-eco1,bench_long_beats_per_kcycle,997
pse_8800-eco1,bench_packer_width,2
pse_8800-eco1,bench_short_values_per_kcycle,1990
pse_8800-eco1,cell_area_um2,14626.3
pse_8800-eco1,core_area_um2,81669.8
pse_8800-eco1,die_area_um2,82920.5
pse_8800-eco1,eco_changed_cells_fraction,0.00138123
pse_8800-eco1,excepted_endpoints,0
pse_8800-eco1,exceptions,2
pse_8800-eco1,hold_slack_ns,0.003325
pse_8800-eco1,period_ns,0.90909
pse_8800-eco1,power_mw,212.059
pse_8800-eco1,setup_slack_ns,0.027355
pse_8800-eco1,short_value_rate,995
pse_8800-eco1,synth_cells,88491
pse_8800-eco1,timed_endpoints,88364
pse_8800-eco1,wire_length_um,726832
pse_8800-eco2,bench_cycles,1627
pse_8800-eco2,bench_long_beats_per_kcycle,997
pse_8800-eco2,bench_packer_width,2
pse_8800-eco2,bench_short_values_per_kcycle,1990
pse_8800-eco2,cell_area_um2,14634.8
pse_8800-eco2,core_area_um2,81669.8
pse_8800-eco2,die_area_um2,82920.5
pse_8800-eco2,eco_changed_cells_fraction,0.00115555
pse_8800-eco2,excepted_endpoints,0
pse_8800-eco2,exceptions,2
pse_8800-eco2,hold_slack_ns,0.00037
pse_8800-eco2,period_ns,0.90909
pse_8800-eco2,power_mw,212.082
pse_8800-eco2,setup_slack_ns,0.027355
pse_8800-eco2,short_value_rate,995
pse_8800-eco2,synth_cells,88886
pse_8800-eco2,timed_endpoints,88388
pse_8800-eco2,wire_length_um,729261
