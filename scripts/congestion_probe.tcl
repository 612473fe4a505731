set previous $env(PROBE_STAGE)
source flow/open_stage.tcl

# GLOBAL ROUTE
# Congestion report only, with the flow's layer adjustments.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 $route_adjustment(Metal2)
set_global_routing_layer_adjustment Metal3 $route_adjustment(Metal3)
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjustment(upper)
global_route -congestion_report_file $env(PROBE_REPORT) -allow_congestion
