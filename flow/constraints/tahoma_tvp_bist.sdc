# Tahoma-TVP top, memory BIST at the core clock

set mode bist
source flow/constraints/tahoma_tvp_common.sdc
