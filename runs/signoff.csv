name,figure,value
shikra_iq,bench_dispatch_per_cycle,4
shikra_iq,bench_issue_per_cycle,6
shikra_iq,cell_area_um2,10666.4
shikra_iq,core_area_um2,21724.3
shikra_iq,die_area_um2,23022
shikra_iq,excepted_endpoints,1206
shikra_iq,exceptions,32
shikra_iq,hold_slack_ns,0.003682
shikra_iq,max_delays_ns,8.676
shikra_iq,period_ns,1.176
shikra_iq,power_mw,38.2612
shikra_iq,setup_slack_ns,0.081949
shikra_iq,synth_cells,65575
shikra_iq,timed_endpoints,60107
shikra_iq,wire_length_um,697383
