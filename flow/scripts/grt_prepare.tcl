source $::env(DEM_FLOW)/hold_buffers.tcl
set ::dem_instances_before_repair [dem_instance_names]
