name,figure,value
gunma_vep,bench_cells_per_8_cycles,16
gunma_vep,bench_cycles,1404
gunma_vep,bench_sustained_end_ns,1040.5
gunma_vep,bench_sustained_start_ns,180.5
gunma_vep,cell_area_um2,4503.3
gunma_vep,core_area_um2,227084
gunma_vep,die_area_um2,228932
gunma_vep,excepted_endpoints,0
gunma_vep,exceptions,2
gunma_vep,hold_slack_ns,0.008095
gunma_vep,period_ns,1
gunma_vep,power_mw,429.521
gunma_vep,setup_slack_ns,0.012032
gunma_vep,synth_cells,19888
gunma_vep,timed_endpoints,44940
gunma_vep,wire_length_um,600469
vep_tile,bench_cells_per_8_cycles,16
vep_tile,bench_cycles,1404
vep_tile,bench_sustained_end_ns,1040.5
vep_tile,bench_sustained_start_ns,180.5
vep_tile,cell_area_um2,5429.88
vep_tile,core_area_um2,9573.81
vep_tile,die_area_um2,10001.2
vep_tile,excepted_endpoints,0
vep_tile,exceptions,1
vep_tile,hold_slack_ns,0.005418
vep_tile,period_ns,1
vep_tile,power_mw,17.7112
vep_tile,setup_slack_ns,0.003277
vep_tile,synth_cells,35021
vep_tile,timed_endpoints,23970
vep_tile,wire_length_um,214238
