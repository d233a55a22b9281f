# Lane constraints, functional mode

set lane_mode func
source [file join [file dirname [info script]] cmd_lane_common.sdc]
