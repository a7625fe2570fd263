set tile_views 1
source [file join [file dirname [info script]] vcu_tile_func.sdc]
unset tile_views
