set block [ord::get_db_block]

proc ::cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# DEAD LOGIC
# Removed before scan, because a chain would keep an unread register alive.
eliminate_dead_logic
set synthesized_area [::cell_area $block]

# SCAN REPLACEMENT
source $::env(SECTOR_FLOW)/scan.tcl
set scan_area [::cell_area $block]

# OUTLINE
# Core area from the cell area after scan, at the starting utilization. The die keeps the
# aspect ratio, the core sits on whole sites and rows inside a margin of 12 sites and 2 rows.
set site_width 0.46
set row_height 2.72
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set aspect $::env(SECTOR_ASPECT)
set core_target [expr {$scan_area / $::env(SECTOR_UTILIZATION)}]

set quadratic_b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set quadratic_c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4.0 * $aspect * $quadratic_c)) / (2.0 * $aspect)}]

set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]

set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# REPORT
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cells_after_synthesis %d" $scan_cells_before]
puts $report [format "cells_after_scan %d" [llength [$block getInsts]]]
puts $report [format "flops %d" $scan_flops]
puts $report [format "area_after_synthesis_um2 %.1f" $synthesized_area]
puts $report [format "area_after_scan_um2 %.1f" $scan_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "aspect %.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $scan_area / ($core_width * $core_height)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/2_outline.txt]
