# ===========================================================================
# fastroute.tcl  Top level global routing layers
# ===========================================================================

# Over the partitions M6 and M7 carry only the top's through-wires, with no
# pin access to reserve for, and they are the only layers that cross the
# solver. They keep 10% in reserve, the layers below the stock 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock  M4-M7
set_routing_layers -signal M2-M7
