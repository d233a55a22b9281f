# Lane constraints, scan shift mode

set lane_mode shift
source [file join [file dirname [info script]] cmd_lane_common.sdc]
