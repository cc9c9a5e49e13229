# Detailed routing

source flow/common.tcl
open_clocked_stage 7_global_route
set report_dir $flow_dir/reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_detail_route.rpt -verbose 1
puts "detail route: [drc_count $report_dir/drc_detail_route.rpt] violations"
report_wire_length -summary -detailed_route
save_stage 8_detail_route

# Routed timing
# The parasitics go to the next stage with the database.
extract_routed $flow_dir/8_detail_route.def $flow_dir/8_detail_route.spef
slack_report detail_route
path_reports detail_route
