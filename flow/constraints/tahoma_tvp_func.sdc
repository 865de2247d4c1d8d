# Tahoma-TVP top, functional mode

set mode func
source flow/constraints/tahoma_tvp_common.sdc
