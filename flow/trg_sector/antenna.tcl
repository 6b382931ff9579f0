# ANTENNAS
# Diodes go in against a ratio 30% below the rule, because the detailed router's wires come out
# longer than the global route's, and each later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
