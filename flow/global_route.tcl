# Global routing resources

# Metal2 carries the cells' pin access, so it is reserved most heavily to
# keep detailed routing short. Set here rather than at the floorplan, where
# the placer would read them and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
