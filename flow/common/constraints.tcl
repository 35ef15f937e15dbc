read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repeaters on the spine's long buses come in LVT at the fastest, which keeps SLVT within
# its share of the cells.
set_dont_use $::env(DONT_USE)
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
