# Tahoma-TVP top, for placement and repair: every mode's clocks in one session

set mode flow
source flow/constraints/tahoma_tvp_common.sdc
