name,figure,value
hoya_sct,bench_block_cycles_per_pair,8.4482
hoya_sct,bench_channels_per_step,8
hoya_sct,bench_cycles,98789
hoya_sct,bench_cycles_per_pair,8
hoya_sct,bench_one_offset_cycles_per_pair,13.3333
hoya_sct,bench_sparse_cycles_per_pair,53.76
hoya_sct,bench_two_offset_cycles_per_pair,8
hoya_sct,cell_area_um2,8059.4
hoya_sct,core_area_um2,209054
hoya_sct,cycles_per_pair_at_8_channels,8
hoya_sct,die_area_um2,211051
hoya_sct,excepted_endpoints,0
hoya_sct,exceptions,2
hoya_sct,hold_slack_ns,-0.028079
hoya_sct,period_ns,1
hoya_sct,power_mw,315.43
hoya_sct,setup_slack_ns,-0.074171
hoya_sct,synth_cells,36911
hoya_sct,timed_endpoints,43780
hoya_sct,top_aspect,1.30054
hoya_sct,wire_length_um,1.23707e+06
sct_tile,bench_block_cycles_per_pair,8.4446
sct_tile,bench_channels_per_step,8
sct_tile,bench_cycles,98747
sct_tile,bench_cycles_per_pair,8
sct_tile,bench_one_offset_cycles_per_pair,13.3333
sct_tile,bench_sparse_cycles_per_pair,53.76
sct_tile,bench_two_offset_cycles_per_pair,8
sct_tile,cell_area_um2,4343.63
sct_tile,core_area_um2,6473.81
sct_tile,die_area_um2,6826.06
sct_tile,excepted_endpoints,0
sct_tile,exceptions,2
sct_tile,hold_slack_ns,0.005179
sct_tile,period_ns,1
sct_tile,power_mw,14.4538
sct_tile,setup_slack_ns,0.150862
sct_tile,synth_cells,25700
sct_tile,tile_aspect,1
sct_tile,timed_endpoints,17624
sct_tile,wire_length_um,130390
