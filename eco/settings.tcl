# clock leaves for the new registers' gate copies: a leaf within this reach of the group,
# picked for its arrival with the wire to the group counted at about 0.15 ns a 800 um at the
# slow corner, and each micron weighed against the leaf's other sinks
set eco_leaf_reach 500.0
set eco_leaf_wire_ns_per_um 0.0002
set eco_leaf_ns_per_um 0.0003
# gate copies a leaf may take: six on one leaf delayed its start sinks by 0.27 ns (run X1)
set eco_leaf_copies 2
# registers behind a new gate copy, one fewer than the top's own within the same span, since
# the copies hang on leaves farther away
set eco_gate_copy_size 5
# a unit's new cells go to the nearest square of the free area map that holds its registers
# three times over, since the gates that they read come with them
set eco_bin 150.0
set eco_unit_room 3.0
# a leaf this close to the latest start register's arrival takes no gate copy
set eco_leaf_late_guard 0.03
# rounds of writing moved trunk wires back and routing their new neighbours again
set eco_trunk_rounds 4
