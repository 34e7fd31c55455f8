# Top routing regions

# Name the strips and the spine for the overflow report
source flow/cdo_top/spine.tcl
set overflow_regions [list \
    south_strip [list 0 0 $die_width $rows_bottom] \
    north_strip [list 0 $rows_top $die_width $die_height] \
    spine [list $spine_left $rows_bottom $spine_right $rows_top]]
