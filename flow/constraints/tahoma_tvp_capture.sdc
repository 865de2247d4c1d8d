# Tahoma-TVP top, at-speed capture on the functional clocks with test mode on

set mode capture
source flow/constraints/tahoma_tvp_common.sdc
