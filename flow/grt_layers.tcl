# Global-route capacity of the routing layers, for the global-route stage and
# for the ECO's global route of the whole block (flow/eco.tcl): lighter
# derating of Metal2 and Metal3 than the placement's. With the scan nets and
# 1,846 hold buffers, global routing in run 4 was still in overflow after 40
# extra iterations at 0.65 and 0.5.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
