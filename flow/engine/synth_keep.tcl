# Cells placed by hand in the RTL (clock buffers, clock muxes, clock gates) would
# otherwise be flattened as white boxes and remapped, losing the pins that the
# constraints name.
setattr -set keep_hierarchy 1 t:sg13g2_*
