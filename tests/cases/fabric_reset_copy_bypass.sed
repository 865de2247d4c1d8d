s/\.reset      (fabric_reset_caught_core)/.reset      (fabric_in_reset_core)/
s/\.data_out (fabric_in_reset_core)/.data_out ()/
