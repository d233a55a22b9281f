# Top constraints, functional mode

set top_mode func
source [file join [file dirname [info script]] cmd_top_common.sdc]
