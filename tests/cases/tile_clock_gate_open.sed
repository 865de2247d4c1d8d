# each lane's filter gate held open: its test enable tied high
s/\.test_enable (scan_enable),/.test_enable (1'b1),/
