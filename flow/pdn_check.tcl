# GRID CONNECTIVITY
# Checked right after the grid is built, while every cell still sits on a row.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
