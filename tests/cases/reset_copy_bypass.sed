s/\.reset      (core_reset_caught_fabric)/.reset      (core_in_reset_fabric)/
s/\.data_out (core_in_reset_fabric)/.data_out ()/
