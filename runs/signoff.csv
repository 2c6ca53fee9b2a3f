name,figure,value
bojnurd_ims,bench_cycles_per_chirp,6144
bojnurd_ims,bench_latency_cycles,443
bojnurd_ims,cell_area_um2,12336.3
bojnurd_ims,core_area_um2,39424.3
bojnurd_ims,die_area_um2,41163.1
bojnurd_ims,excepted_endpoints,1060
bojnurd_ims,exceptions,12
bojnurd_ims,hold_slack_ns,0.005436
bojnurd_ims,max_delays_ns,3.441
bojnurd_ims,period_ns,0.941
bojnurd_ims,power_mw,122.075
bojnurd_ims,setup_slack_ns,0.008425
bojnurd_ims,synth_cells,85634
bojnurd_ims,timed_endpoints,42204
bojnurd_ims,wire_length_um,513694
