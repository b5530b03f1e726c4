# Detailed routing layers of the top

# Keep M8 and M9 for the power mesh: global routing saw M8 only to keep M7 open over the partitions.
set_routing_layers -signal M2-M7
