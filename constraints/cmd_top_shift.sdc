# Top constraints, scan shift mode

set top_mode shift
source [file join [file dirname [info script]] cmd_top_common.sdc]
