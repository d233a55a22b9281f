# Lane constraints, memory test mode

set lane_mode mbist
source [file join [file dirname [info script]] cmd_lane_common.sdc]
