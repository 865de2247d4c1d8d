run,date,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
tile-route-1,2026-12-25,tvp_fill_tile,final,0.0108,0.0,0.0096,0,0,3457.3,first routed tile on the stall RTL before its commit; tree skew 9.4 ps; flow's own timing
tile-route-2,2026-12-25,tvp_fill_tile,final,0.0077,0.0,0.0091,0,0,3497.3,committed stall RTL; flow timing met but sign-off misses scan_out setup in the functional modes by 28.5 ps
tile-signoff-1,2026-12-25,tvp_fill_tile,final,-0.0285,-0.221,0.0086,0,0,3497.3,sign-off subset (structure slack clocks electrical) on tile-route-2; unread seq_column and scan_out output setup
tile-route-3,2026-12-25,tvp_fill_tile,final,-0.0130,-0.0963,0.0090,0,0,,flow SDC holds scan_out to the functional budget; repair alone leaves the latch paths 13 ps short; cell area not kept
tile-route-4,2026-12-25,tvp_fill_tile,final,0.0118,0.0,0.0099,0,0,3477.6,lockup latches clocked one level up the tree; taken to the whole sign-off run
tile-signoff-2,2026-12-25,tvp_fill_tile,final,0.0187,0.0,0.0097,0,0,3477.6,whole sign-off run on tile-route-4: FAIL on parasitics power ir (bracketed buffer names) gatesim (bench assertion before reset) mutants 80% and record
tile-route-5,2026-12-25,tvp_fill_tile,final,0.0087,0.0,0.0099,0,0,3483.1,seq_stall and out_valid pins in the middle group; port buffers renamed without brackets; floorplan check 16 of 16
tile-signoff-3,2026-12-25,tvp_fill_tile,final,0.0135,0.0,0.0098,0,0,3483.1,sign-off layout timing decks structure equiv gatesim on tile-route-5 with --record: 18 passed; latch port skew 30.7 of 34 ps
tile-signoff-4,2026-12-25,tvp_fill_tile,final,,,,,,,sign-off mutants alone on the bench of five runs: 2 of 2 items passed; the whole run had caught 24 of 30 with the workload run alone
tile-route-6,2026-12-25,tvp_fill_tile,final,0.0089,0.0,0.0098,0,0,3461.9,seven scan chains from the RTL; scan pins placed inside the ordered pin groups after PPL-0093; floorplan check 16 of 16
tile-signoff-5,2026-12-25,tvp_fill_tile,final,0.0136,0.0,0.0097,0,0,3461.9,sign-off layout timing decks structure equiv on tile-route-6 with --record: 17 passed; latch port skew 26.3 of 34 ps; 12.2 mW; drop 0.36%
tile-signoff-6,2026-12-25,tvp_fill_tile,final,,,,,,,sign-off gatesim crossings size on tile-route-6: gatesim fails seeds 2 and 3 of the final netlist on the stream assertion at 1 ns; same assertion fails the synthesized netlist on seeds 4 and 6
