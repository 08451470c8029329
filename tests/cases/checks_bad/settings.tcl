# Bad input for the routing layer check: signals allowed up to M9
set signal_layers M2-M9
set clock_layers M4-M7
