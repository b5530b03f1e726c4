# Global routing layers of the top

# Route signals on M2 to M7 and clocks on M4 to M7. Global routing also gets M8, with no capacity:
# it blocks the top routing layer over a partition when the layer below is blocked there, so with
# M7 on top it would leave M7 no capacity over the partitions, where the detailed router sees only
# their M1 to M6 obstructions.
set_routing_layers -signal M2-M8
set_routing_layers -clock M4-M7
# Set the derating after the layers: an adjustment on a layer above the top routing layer is dropped.
set_global_routing_layer_adjustment M2-M7 0.25
# Keep less in reserve on M5 to M7. Global routing overflowed only on M5 to M7, where the partitions'
# pin corners meet the channels and at the channel mouths on the north edge (up to 7 tracks short,
# runs T14 and T15), and the reserve on those layers serves the detailed router's vias and spacing,
# which few standard-cell pins below them need there.
set_global_routing_layer_adjustment M5-M7 0.15
set_global_routing_layer_adjustment M8 1.0
