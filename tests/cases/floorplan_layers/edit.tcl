# signals allowed onto a supply layer
set signal_layers M2-M8
