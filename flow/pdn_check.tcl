# Power grid check

# Stop the flow if a supply net misses a macro or a row
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
