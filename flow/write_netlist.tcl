# Netlist after scan stitching
read_db $::env(MEE_CHECK_DB)

# Leave out the tap cells, which the floorplan of the shortened outline inserts again
write_verilog -remove_cells {TAPCELL*} $::env(MEE_NETLIST)
puts "netlist: wrote $::env(MEE_NETLIST)"
