name,figure,value
xbar_core,bench_cut_through_cycles,4
xbar_core,bench_cycles,1973
xbar_core,bench_grant_delay_cycles,7
xbar_core,bench_link_rate_pct,100
xbar_core,bench_window_from_ns,332
xbar_core,bench_window_to_ns,2112
xbar_core,cell_area_um2,3690.87
xbar_core,core_area_um2,75217.6
xbar_core,die_area_um2,75286.5
xbar_core,excepted_endpoints,452
xbar_core,exceptions,26
xbar_core,hold_slack_ns,0.003919
xbar_core,max_delays_ns,11.111
xbar_core,period_ns,1.111
xbar_core,power_mw,51.2366
xbar_core,setup_slack_ns,0.083688
xbar_core,synth_cells,17368
xbar_core,timed_endpoints,21828
xbar_core,wire_length_um,281830
xbar_core_1ghz,bench_cut_through_cycles,4
xbar_core_1ghz,bench_cycles,2007
xbar_core_1ghz,bench_grant_delay_cycles,7
xbar_core_1ghz,bench_link_rate_pct,100
xbar_core_1ghz,bench_window_from_ns,335
xbar_core_1ghz,bench_window_to_ns,1935
xbar_core_1ghz,cell_area_um2,3726.33
xbar_core_1ghz,core_area_um2,75217.6
xbar_core_1ghz,die_area_um2,75286.5
xbar_core_1ghz,excepted_endpoints,452
xbar_core_1ghz,exceptions,26
xbar_core_1ghz,hold_slack_ns,0.004091
xbar_core_1ghz,max_delays_ns,11
xbar_core_1ghz,period_ns,1
xbar_core_1ghz,power_mw,58.0925
xbar_core_1ghz,setup_slack_ns,0.042896
xbar_core_1ghz,synth_cells,17574
xbar_core_1ghz,timed_endpoints,21828
xbar_core_1ghz,wire_length_um,281412
xbar_core_busy,bench_cut_through_cycles,4
xbar_core_busy,bench_cycles,1989
xbar_core_busy,bench_grant_delay_cycles,7
xbar_core_busy,bench_link_rate_pct,100
xbar_core_busy,bench_window_from_ns,353
xbar_core_busy,bench_window_to_ns,2132
xbar_core_busy,cell_area_um2,3830.97
xbar_core_busy,core_area_um2,75217.6
xbar_core_busy,die_area_um2,75286.5
xbar_core_busy,excepted_endpoints,452
xbar_core_busy,exceptions,26
xbar_core_busy,hold_slack_ns,0.007585
xbar_core_busy,max_delays_ns,11.111
xbar_core_busy,period_ns,1.111
xbar_core_busy,power_mw,51.1611
xbar_core_busy,setup_slack_ns,0.11417
xbar_core_busy,synth_cells,17192
xbar_core_busy,timed_endpoints,21828
xbar_core_busy,wire_length_um,283150
xbar_core_eco,bench_cut_through_cycles,4
xbar_core_eco,bench_cycles,1989
xbar_core_eco,bench_grant_delay_cycles,7
xbar_core_eco,bench_link_rate_pct,100
xbar_core_eco,bench_window_from_ns,353
xbar_core_eco,bench_window_to_ns,2132
xbar_core_eco,cell_area_um2,3695.26
xbar_core_eco,core_area_um2,75217.6
xbar_core_eco,die_area_um2,75286.5
xbar_core_eco,excepted_endpoints,452
xbar_core_eco,exceptions,26
xbar_core_eco,hold_slack_ns,0.003919
xbar_core_eco,max_delays_ns,11.111
xbar_core_eco,period_ns,1.111
xbar_core_eco,power_mw,51.2113
xbar_core_eco,setup_slack_ns,0.083688
xbar_core_eco,synth_cells,17268
xbar_core_eco,timed_endpoints,21828
xbar_core_eco,wire_length_um,281932
xbar_core_low_power,bench_cut_through_cycles,4
xbar_core_low_power,bench_cycles,1989
xbar_core_low_power,bench_grant_delay_cycles,7
xbar_core_low_power,bench_link_rate_pct,100
xbar_core_low_power,bench_window_from_ns,353
xbar_core_low_power,bench_window_to_ns,2132
xbar_core_low_power,cell_area_um2,3820.7
xbar_core_low_power,core_area_um2,75217.6
xbar_core_low_power,die_area_um2,75286.5
xbar_core_low_power,excepted_endpoints,452
xbar_core_low_power,exceptions,26
xbar_core_low_power,hold_slack_ns,0.006848
xbar_core_low_power,max_delays_ns,11.111
xbar_core_low_power,period_ns,1.111
xbar_core_low_power,power_mw,45.9025
xbar_core_low_power,setup_slack_ns,0.13526
xbar_core_low_power,synth_cells,17268
xbar_core_low_power,timed_endpoints,21828
xbar_core_low_power,wire_length_um,281163
xbar_core_metal,bench_cut_through_cycles,4
xbar_core_metal,bench_cycles,1989
xbar_core_metal,bench_grant_delay_cycles,7
xbar_core_metal,bench_link_rate_pct,100
xbar_core_metal,bench_window_from_ns,353
xbar_core_metal,bench_window_to_ns,2132
xbar_core_metal,cell_area_um2,3842.05
xbar_core_metal,core_area_um2,75217.6
xbar_core_metal,die_area_um2,75286.5
xbar_core_metal,excepted_endpoints,452
xbar_core_metal,exceptions,26
xbar_core_metal,hold_slack_ns,0.005657
xbar_core_metal,max_delays_ns,11.111
xbar_core_metal,period_ns,1.111
xbar_core_metal,power_mw,51.5565
xbar_core_metal,setup_slack_ns,0.086875
xbar_core_metal,synth_cells,17268
xbar_core_metal,timed_endpoints,21828
xbar_core_metal,wire_length_um,283861
xbar_core_spares,bench_cut_through_cycles,4
xbar_core_spares,bench_cycles,1973
xbar_core_spares,bench_grant_delay_cycles,7
xbar_core_spares,bench_link_rate_pct,100
xbar_core_spares,bench_window_from_ns,332
xbar_core_spares,bench_window_to_ns,2112
xbar_core_spares,cell_area_um2,3842.05
xbar_core_spares,core_area_um2,75217.6
xbar_core_spares,die_area_um2,75286.5
xbar_core_spares,excepted_endpoints,452
xbar_core_spares,exceptions,26
xbar_core_spares,hold_slack_ns,0.005657
xbar_core_spares,max_delays_ns,11.111
xbar_core_spares,period_ns,1.111
xbar_core_spares,power_mw,51.5812
xbar_core_spares,setup_slack_ns,0.086875
xbar_core_spares,synth_cells,17368
xbar_core_spares,timed_endpoints,21828
xbar_core_spares,wire_length_um,282389
xbar_tile,bench_cut_through_cycles,4
xbar_tile,bench_cycles,1973
xbar_tile,bench_grant_delay_cycles,7
xbar_tile,bench_link_rate_pct,100
xbar_tile,bench_window_from_ns,332
xbar_tile,bench_window_to_ns,2112
xbar_tile,cell_area_um2,3891.29
xbar_tile,core_area_um2,6307.89
xbar_tile,die_area_um2,6802.44
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.009985
xbar_tile,period_ns,1.111
xbar_tile,power_mw,5.87534
xbar_tile,setup_slack_ns,0.071879
xbar_tile,synth_cells,16636
xbar_tile,timed_endpoints,27182
xbar_tile,wire_length_um,173201
xbar_tile_1ghz,bench_cut_through_cycles,4
xbar_tile_1ghz,bench_cycles,2007
xbar_tile_1ghz,bench_grant_delay_cycles,7
xbar_tile_1ghz,bench_link_rate_pct,100
xbar_tile_1ghz,bench_window_from_ns,335
xbar_tile_1ghz,bench_window_to_ns,1935
xbar_tile_1ghz,cell_area_um2,3931.48
xbar_tile_1ghz,core_area_um2,6307.89
xbar_tile_1ghz,die_area_um2,6802.44
xbar_tile_1ghz,excepted_endpoints,0
xbar_tile_1ghz,exceptions,2
xbar_tile_1ghz,hold_slack_ns,0.004489
xbar_tile_1ghz,period_ns,1
xbar_tile_1ghz,power_mw,6.68314
xbar_tile_1ghz,setup_slack_ns,0.059333
xbar_tile_1ghz,synth_cells,16870
xbar_tile_1ghz,timed_endpoints,27182
xbar_tile_1ghz,wire_length_um,168175
xbar_tile_busy,bench_cut_through_cycles,4
xbar_tile_busy,bench_cycles,1989
xbar_tile_busy,bench_grant_delay_cycles,7
xbar_tile_busy,bench_link_rate_pct,100
xbar_tile_busy,bench_window_from_ns,353
xbar_tile_busy,bench_window_to_ns,2132
xbar_tile_busy,cell_area_um2,3985.78
xbar_tile_busy,core_area_um2,6307.89
xbar_tile_busy,die_area_um2,6802.44
xbar_tile_busy,excepted_endpoints,0
xbar_tile_busy,exceptions,2
xbar_tile_busy,hold_slack_ns,0.009285
xbar_tile_busy,period_ns,1.111
xbar_tile_busy,power_mw,5.8635
xbar_tile_busy,setup_slack_ns,0.075539
xbar_tile_busy,synth_cells,16636
xbar_tile_busy,timed_endpoints,27182
xbar_tile_busy,wire_length_um,173545
xbar_tile_low_power,bench_cut_through_cycles,4
xbar_tile_low_power,bench_cycles,1989
xbar_tile_low_power,bench_grant_delay_cycles,7
xbar_tile_low_power,bench_link_rate_pct,100
xbar_tile_low_power,bench_window_from_ns,353
xbar_tile_low_power,bench_window_to_ns,2132
xbar_tile_low_power,cell_area_um2,3964.45
xbar_tile_low_power,core_area_um2,6307.89
xbar_tile_low_power,die_area_um2,6802.44
xbar_tile_low_power,excepted_endpoints,0
xbar_tile_low_power,exceptions,2
xbar_tile_low_power,hold_slack_ns,0.00892
xbar_tile_low_power,period_ns,1.111
xbar_tile_low_power,power_mw,5.21243
xbar_tile_low_power,setup_slack_ns,0.061531
xbar_tile_low_power,synth_cells,16636
xbar_tile_low_power,timed_endpoints,27182
xbar_tile_low_power,wire_length_um,171048
xbar_tile_spares,bench_cut_through_cycles,4
xbar_tile_spares,bench_cycles,1973
xbar_tile_spares,bench_grant_delay_cycles,7
xbar_tile_spares,bench_link_rate_pct,100
xbar_tile_spares,bench_window_from_ns,332
xbar_tile_spares,bench_window_to_ns,2112
xbar_tile_spares,cell_area_um2,3985.78
xbar_tile_spares,core_area_um2,6307.89
xbar_tile_spares,die_area_um2,6802.44
xbar_tile_spares,excepted_endpoints,0
xbar_tile_spares,exceptions,2
xbar_tile_spares,hold_slack_ns,0.009285
xbar_tile_spares,period_ns,1.111
xbar_tile_spares,power_mw,5.9177
xbar_tile_spares,setup_slack_ns,0.075539
xbar_tile_spares,synth_cells,16636
xbar_tile_spares,timed_endpoints,27182
xbar_tile_spares,wire_length_um,173545
