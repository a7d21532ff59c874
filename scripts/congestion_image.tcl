# Congestion picture from a placed DEF, routed globally by OpenROAD's own router with the
# flow's layers and 25% reserve

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(LAYOUT_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose

# usage of every layer, cells dimmed, no nets
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGE)
