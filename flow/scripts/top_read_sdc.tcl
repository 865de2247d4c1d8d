# Constraints read again on the stitched design
#
# The stage's SDC was written before the chains existed, when the scan
# flops' SI pins had no paths, so it lost the bounds on the crossings that
# the chains make. The level's SDC is read again before the timing repair
# and written as the stage's, which the reports and later stages read.
read_sdc $::env(FLOW_SDC)
write_sdc $::env(RESULTS_DIR)/3_place.sdc
