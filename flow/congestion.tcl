# Global route of the placed design, for congestion only

read_db $::env(STAGE_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
