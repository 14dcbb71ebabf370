# clock leaves for the new registers' gate copies
set eco_leaf_reach 800.0
# a leaf's distance weighs 0.1 ns per 200 um against its arrival
set eco_leaf_ns_per_um 0.0005
