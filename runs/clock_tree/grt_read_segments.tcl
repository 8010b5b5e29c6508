# Experiment: the global router's usage after grt::read_segments (runs/clock_tree.rst, Clock nets first).
# Routes every net of a tree-stage database, then dumps the routing heatmap after an empty incremental
# round (hB), after read_segments of the routing's own segments (hC) and after a further empty
# incremental round (hD). Run from the results folder's parent with ODB set to the tree stage's database:
#   ODB=.../4_cts.odb QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 grt_read_segments.tcl
# (the heatmap is filled only in a GUI session, which runs here without a display). Summarise the
# heatmaps with heat_summary.py.
read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
# as flow/global_route.tcl sets them
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20
proc heat {f} {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $f
}
pin_access
global_route -congestion_iterations 30
heat hA.csv
grt::write_segments all.segments
global_route -start_incremental
global_route -end_incremental
heat hB.csv
grt::read_segments all.segments
heat hC.csv
global_route -start_incremental
global_route -end_incremental
heat hD.csv
exit
