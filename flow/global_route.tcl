# Global routing resources

# Metal2 carries the cells' pin access, so it is reserved most heavily to
# keep detailed routing short. Set here rather than at the floorplan, where
# the placer would read them and inflate the cells. The channel between
# u_state1's pin edge and u_state2/u_state3, where the tracking unit sits,
# needs the rest of the vertical Metal2 and horizontal Metal3 tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
