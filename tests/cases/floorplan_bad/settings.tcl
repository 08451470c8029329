# Layout settings with faults: a narrow channel and signals routed on M8
set target_utilization 0.56
set channel_min 10.0
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set signal_layers M2-M8
set clock_layers M4-M7
set core_chains 16
set apb_chain 16
