# Top constraints, memory test mode

set top_mode mbist
source [file join [file dirname [info script]] cmd_top_common.sdc]
