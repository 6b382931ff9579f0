# The grid is checked on the floorplan, where the taps are the only placed cells. After global
# placement the cells are not yet on their rows.
read_db results/2_floorplan.odb
check_power_grid -net VDD
check_power_grid -net VSS
