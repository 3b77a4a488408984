source flow/load.tcl
read_db $out_dir/11_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $out_dir/reports

detailed_route \
  -droute_end_iter 64 \
  -output_drc $out_dir/reports/12_route_drc.rpt \
  -verbose 1

check_antennas -report_file $out_dir/reports/12_route_antennas.txt

write_db $out_dir/12_route.odb
