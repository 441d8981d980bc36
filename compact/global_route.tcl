# Global route of a placed database without a clock tree, to judge a floorplan by its congestion and wire
# length before the tree and detailed routing are built. The route goes on through congestion, so that its
# overflow can be read.
read_db $::env(DB)
set_thread_count $::env(LAYOUT_THREADS)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

pin_access
global_route -congestion_report_file $::env(CONGESTION_REPORT) -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

write_db $::env(ROUTED_DB)
