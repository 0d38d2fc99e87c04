# eoc_colgroup abstract for the top's router

# The partition's own abstract closes each layer over the whole block and 0.24 um past its edges, which shuts
# every pin in. This one keeps the real shapes within 2 um of the edges, where the top's wires reach the pins,
# and closes the rest, with the kept shapes unmerged. flow/top/abstract_pin_windows.py then takes the pins' own
# wires out of the obstructions.
set edge_detail 2

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_db $::env(COLGROUP_BUILD)/final.odb
write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail [file rootname $::env(COLGROUP_LEF)]_edges.lef
