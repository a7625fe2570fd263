set top_views 1
source [file join [file dirname [info script]] vcu_func.sdc]
unset top_views
