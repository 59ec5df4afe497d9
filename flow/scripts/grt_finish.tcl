# buffers that the repair after global routing adds for hold get the same names by cause
dem_name_hold_buffers $::dem_instances_before_repair hold*
