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
top-place-1,2026-12-25,tahoma_tvp,place,-0.0212,,0.0005,601816,,19148.3,first top run through the Makefile on a 60.48 x 86.4 stand-in tile; func WNS without the scan crossings (-0.2175 with them); overflow over the far macro columns
top-place-2,2026-12-25,tahoma_tvp,place,0.0173,0.0,0.0012,549068,,19564.0,reworked top RTL and 20.52 um bank strips; timing met in every mode; banks' gates still in the spine's middle
top-place-3,2026-12-25,tahoma_tvp,place,-0.0889,-3.870,0.0001,8658,,18191.9,banks' gates join their strips: route demand -44% and overflow -98%; input stream registers drift up the spine
top-place-4,2026-12-25,tahoma_tvp,place,-0.1574,-8.703,-0.0009,31933,,18379.7,no rows in the channels; input stream held in the band; s_axis_tvalid to the sequencer misses
top-place-5,2026-12-25,tahoma_tvp,place,-0.0681,-0.822,-0.0010,62007,,18307.8,sequencer held in the band too; output selects and muxes 60 to 110 um from their pins miss
top-place-6,2026-12-25,tahoma_tvp,place,-0.9105,-109.05,-0.0005,27789,,18103.0,output stage held in per-lane regions under the pins: band overfull and cells legalized up to 145 um away; regions dropped; scan crossings bounded from here on
top-place-7,2026-12-25,tahoma_tvp,place,-0.0511,-0.354,-0.0022,62007,,18648.0,placement of top-place-5 with the scan crossings bounded and the SDC read again before repair; only the output selects miss
top-place-8,2026-12-25,tahoma_tvp,place,0.0081,0.0,-0.0011,32257,,18311.0,49 top chains of 565 to 566 in the RTL; channels at 2.16 um and a 19.44 um band; output stage held under its side's tiles; timing met in every mode; overflow in the spine's middle
tile-route-7,2026-12-25,tvp_fill_tile,final,0.0050,0.0,0.0090,0,0,3457.3,core 1.44 times as tall as wide (die 60.05 x 85.86 um); pins on M4 and M6 by turns placed by the pin script; grid pairs centred after tile-signoff-7; typical view; floorplan check 16 of 16
tile-signoff-7,2026-12-25,tvp_fill_tile,final,0.0154,0.0,0.0092,0,0,3448.6,whole sign-off run on the first layout of tile-route-7 (grid from the corner): FAIL on gatesim (every run passes; pending row to remove) and record (five new figures); drop 0.54%; 12.17 mW; port skew 29.8 of 34 ps
tile-signoff-8,2026-12-25,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,sign-off of every check on the layout or netlist of tile-route-7 with --record (no coverage or mutants): 24 passed; drop 0.34%; 12.18 mW; port skew 23.6 of 34 ps; see tile-signoff-7.rst
top-place-10,2026-12-25,tahoma_tvp,place,0.0081,0.0,-0.0011,32257,,18311.0,placement of top-place-8 with the scan crossings' bounds written into the stage's SDC; the flow's own summary now passes its gate (+8.1 ps setup and +1.6 ps hold); floorplan check passed
top-place-11,2026-12-25,tahoma_tvp,place,-0.0270,-0.135,-0.0199,13609,,18419.9,bank strips narrowed to 17.28 um: overflow down by 58% but the macro write mask misses setup and its hold before the tree; not kept
tile-signoff-9,2026-12-25,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,whole sign-off run on tile-route-7: SIGNOFF PASS with nothing pending (27 passed)
top-place-12,2026-12-25,tahoma_tvp,place,0.0052,0.0,-0.0048,,,18567.0,the CI flow from a clean checkout with the reshaped tile's own views (die 234.04 x 374.49 um): +5.2 ps setup in func capture bist; bist hold -4.8 ps before the tree; 59.4%; floorplan check and early run pass
top-place-13,2026-12-25,tahoma_tvp,place,-0.1698,-12.125,0.0003,28845,,18912.0,trials on what crowds the spine's middle (87% full beside 46% strips); bank strips 14.04 um kept: overflow 83524 to 28845 at the stock adjustment (11421 by layer); see top-place-13.rst
top-route-1,2026-12-25,tahoma_tvp,route,-0.0665,,0.0009,72657,640159,,first tree and routing: tiles MY for pin access; macros tapped one level up came 90 ps late; 8520 hold buffers; detailed routing diverging after two passes and stopped
top-signoff-1,2026-12-25,tahoma_tvp,final,,,,46554,53687,20215.4,"whole sign-off run on top-route-2 (not ended when landed): lvs 668 shorts and 2 opens; crossings, structure, placement open; bench and coverage pass; own checks: scan shift and BIST pass, xcheck and flat timing fail"
top-place-14,2026-12-25,tahoma_tvp,place,0.0175,0.0,-0.0174,204,,18680.0,"port buffers and output muxes join the band's regions, which are released after global placement; 56% utilization (240.57 x 385.02 um): overflow 28845 to 204 at the stock adjustment, setup met after placement; see top-place-14.rst"
top-route-3,2026-12-25,tahoma_tvp,final,-0.0113,,0.0049,5,5375,,"first top without overflow (band regions released, 56%); router stopped at 5,375 violations at the pins of two macro columns crossed by M5 tracks; hold buffers 17,649 (7.12%); see top-route-3.rst"
top-route-4,2026-12-25,tahoma_tvp,final,-0.0152,-0.1106,-0.0175,3,0,20057.7,"macro columns off the M5 tracks and hold repair with delay cells: detailed routing clean (0 violations), overflow 3; extracted setup -15.2 ps and hold -17.5 ps in the flow's final report; hold buffers 5.06%; see top-route-4.rst"
top-route-5,2026-12-26,tahoma_tvp,final,0.0006,0.0,0.0080,0,0,19731.4,"port buffers kept from repair, a clock buffer for each macro, six buffers at the fabric clock port: overflow 0, router clean, extracted setup +0.6 ps and hold +8.0 ps in the flow's final report; see top-route-5.rst"
top-signoff-2,2026-12-26,tahoma_tvp,final,-0.0120,-0.0635,-0.0162,3,0,20108,"whole sign-off run on top-route-4: 14 passed; lvs passes (--only on the identical rebuild); setup -12.0 ps, hold -16.2 ps, 48 ports without buffer, clock slew 182 ps, IR 15.4/25.6%; see top-signoff-2.rst"
top-signoff-3,2026-12-26,tahoma_tvp,final,0.0095,0.0,0.0081,0,0,19781,"whole sign-off run on top-route-5: 27 passed, sdc failed on one shift-mode output constraint (set back afterwards), ir open at 14.8/24.9%; see top-signoff-3.rst"
top-route-6,2026-12-26,tahoma_tvp,route,-1.4548,,0.0042,2,0,,"M8/M9 mesh with checkerboard bumps, M7 pairs every 5.4 um, macro M5 every 1.08 um; shift-mode budgets of the functional ports added to the flow's constraints, whose maximum met the reset's one-period bound to the stream outputs (-1454.8 ps); see top-route-8.rst"
top-route-7,2026-12-26,tahoma_tvp,route,-0.0810,,0.0096,7,0,20221.9,"as top-route-6 with only the outputs' minimum delay against shift_clk: setup -81.0 ps at global-route estimates on a 250 um path into the projection, overflow on M2/M3 at the macros' pins; see top-route-8.rst"
top-route-8,2026-12-26,tahoma_tvp,route,-0.1067,,0.0074,11,16,,"M7 back to 10.8 um with M5 to M7 dense over the macros: 16 V6 cut-spacing violations at the macro grid's vias, setup -106.7 ps; see top-route-8.rst"
top-route-9,2026-12-26,tahoma_tvp,route,0.0030,0.0,0.0077,9,0,,"mesh and bumps with top-route-5's M7 and macro straps: setup +3.0 ps and hold +7.7 ps at global-route estimates, router clean, overflow 9 (M3 6, M4 1, M5 2) with free tracks; see top-route-10.rst"
top-route-10,2026-12-26,tahoma_tvp,final,0.0016,0.0,0.0087,1,0,19710.8,"top-route-9 with the global router's M3 adjustment at 0.20: overflow 1 at the spine's middle, router clean; extracted setup +1.6 ps and hold +8.7 ps in the flow's final report; hold buffers 4.55%; see top-route-10.rst"
top-signoff-4,2026-12-26,tahoma_tvp,final,-0.0001,-0.0001,0.0084,1,0,19760.7,"whole sign-off run on top-route-10: 27 passed, sdc 40/40 and clocks 38/38; slack fails by 0.1 ps at one input path (repaired by the ECO), ir open at 3.05/3.26% (from 14.8/24.9%); see top-signoff-4.rst"
top-signoff-5,2026-12-26,tahoma_tvp,final,0.0057,0.0,0.0082,1,0,19762,"whole sign-off run on top-route-10 after its ECO: SIGNOFF OPEN, 28 passed (slack 96/96, setup +5.7 ps, hold +8.2 ps), ir open at 3.05/3.26%; see top-signoff-5.rst"
tile-signoff-10,2026-12-26,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"make signoff from a clean checkout (commit 1c497bb): SIGNOFF PASS, 26 passed, figures the same as tile-signoff-9; see make-signoff-1.rst"
top-signoff-6,2026-12-26,tahoma_tvp,final,-0.0001,-0.0001,,1,0,,"make signoff from a clean checkout, first top run: as top-signoff-4, slack 0.1 ps short at one input path (the ECO's miss list), ir open; its report was replaced by top-signoff-7's in the same folder, so its other figures were not kept; see make-signoff-1.rst"
top-signoff-7,2026-12-26,tahoma_tvp,final,0.0057,0.0,0.0082,1,0,19762,"make signoff from a clean checkout, after the ECO: SIGNOFF OPEN, 28 passed, ir open at 3.05/3.26%, figures the same as top-signoff-5; see make-signoff-1.rst"
tile-mutants-1,2026-12-26,tvp_fill_tile,,,,,,,,"sign-off mutants alone (--out build/so_mut -j 3, 305 s) with the clock-gate bench as an extra bench: all 29 of 30 (96.7%), control 19 of 20 (95%); by the main bench alone 93.3% and 90%; the two clock-gate survivors now caught, survivors centre_valid reset and step_flush reset value; see tb/README.rst"
tile-bench-1,2026-12-26,tvp_fill_tile,,,,,,,,"sign-off bench alone (--out build/so_bench_tile -j 3): 8 of 8 items, 79 s with the build, five runs 4.1 s together"
top-bench-1,2026-12-26,tahoma_tvp,,,,,,,,"sign-off design and bench alone (--out build/so_bench_top -j 3) with the reset sweeps over every core cycle of each crossing transfer: design 14 of 14, bench 16 of 16 items, 86 s with the build, eleven runs 26.5 s together at a load average of about 17 (reset_core 10.6 s); see tb/README.rst"
top-grid-1,2026-12-26,tahoma_tvp,placed and tree (grid study),,,,,,,"grid study on the new floorplan, no flow stage run: the router's static estimate 1.18%/1.26% on the placed top and 1.38%/1.37% after the tree, from 2.14%/2.15% and 2.44%/2.56%; see top-grid-1.rst"
tile-route-8,2026-12-26,tvp_fill_tile,final,-0.0009,,0.0093,0,0,,tile with FLOORPLAN_ASPECT 1.18 (66.15 x 77.76 um) for the top on the specification's outline; flow's own final timing; see top-floorplan-1.rst
tile-signoff-11,2026-12-26,tvp_fill_tile,final,0.0159,0.0,0.0089,0,0,3473.0,"whole sign-off run on tile-route-8: SIGNOFF PASS, 28 passed, drop 0.40%, die 5,143.8 um2; not carried forward with the top; see top-floorplan-1.rst"
top-floorplan-1A,2026-12-26,tahoma_tvp,global route,-3.6330,-14420.3,,,,,"62% outline, 1.18 tile, skid and fallback up the spine: 9.8% of the die over capacity, 26,902 endpoints failing after the router's repair_design (before repair_timing); stopped; see top-floorplan-1.rst"
top-floorplan-1B,2026-12-26,tahoma_tvp,global route,-0.2674,-137.5,,99,,,"62% outline, 1.30 tile: 99 edges over capacity, after repair; stopped; see top-floorplan-1.rst"
top-floorplan-1H,2026-12-26,tahoma_tvp,global route,-2.8510,-9190.6,,,,,"62% outline, 1.18 tile, output stream, projection and scatter root in the band: 13.6% of the die over capacity, values before repair_timing; stopped; see top-floorplan-1.rst"
top-floorplan-1I,2026-12-26,tahoma_tvp,global route,-0.2765,-224.7,,230,,,"H with the AHB registers in the band and the denser M5 grid: 6.3% of the die over capacity, after repair; stopped; see top-floorplan-1.rst"
top-floorplan-1K,2026-12-26,tahoma_tvp,global route,,,,,,,"I with top-route-10's grid: 4.7% of the die over capacity; repair_design added 17.8% of area and 140,903 buffers, then 47,388 endpoints failed; stopped; see top-floorplan-1.rst"
top-route-11,2026-12-26,tahoma_tvp,final,0.0126,0.0,0.0084,13,0,20114.6,"top-route-10's floorplan with the grid of top-grid-1 (M5 pairs every 2.7 um, 2 um mesh, M7 straps over the spine) and the narrowed shift-mode hold exception: global route +4.7 ps after repair, 13 edges over by 14 tracks, router clean; extracted setup +12.6 ps, hold +8.4 ps; see top-route-11.rst"
top-signoff-8,2026-12-26,tahoma_tvp,final,0.0057,0.0,0.0082,,,,"sign-off timing group only, on top-route-10 after its ECO, with the shift-mode hold exception narrowed to the cells with an SI pin (7db76be): 8 passed, figures as top-signoff-7; the 18 D pins newly timed in shift meet hold, closest +21.2 ps (FF); flat shift timing unchanged; see top-signoff-8.rst"
tile-signoff-12,2026-12-26,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"whole sign-off run on the tile of tile-route-7 with the faults, the committed views and the clock-gate bench: SIGNOFF PASS, 30 passed, drop 0.34%, mutants 96.7%"
top-ir-2,2026-12-26,tahoma_tvp,final,,,,,,,"make checks-ir on top-route-11: 1.44% on VDD, 1.62% on VSS at 1.6 mW a macro against 1.6%; both levels at 1.25 times 2.23% and 2.44%; see top-ir-2.rst"
top-checks-11,2026-12-26,tahoma_tvp,final,,,,,,20114.5,"own checks on top-route-11: scan shift (105 chains), cell mix (hold 3.62%, SLVT 19.0%), four-state reset and BIST through the TAP pass; drop estimate fails on VSS by 0.02 points; flat timing and clock script not run; see top-checks-11.rst"
top-signoff-9,2026-12-26,tahoma_tvp,final,,,,13,0,20114.5,"whole sign-off run on top-route-11 (-j 6): slack 96 of 96, clocks, sdc, crossings, electrical, routing, DRC, LVS, equiv, gatesim, coverage pass; ir open (tool row, 2.48% and 2.54%); rebuilt failed on top-route-10's views; not ended when landed; see top-signoff-9.rst"
top-signoff-10,2026-12-26,tahoma_tvp,final,,,,,,,"sign-off rebuilt and faults alone on top-route-11 after the views and fault entries were mended: rebuilt 5 of 5, faults 6 of 6"
top-sweep-1,2026-12-26,tahoma_tvp,,,,,,,,"make checks-reset-sweep on one core (taskset, load average 4 to 7): reset_core and reset_tap with +bist_sweep=full pass, every core cycle 1 to 176 of the request and 2 to 117 of done met under both resets, 533 us and 410 us simulated, 11.6 s and 11.3 s, 323 s with the build (300 s); bad case bist_sweep_skip_cycle.sed fails both runs; see top-sweep-1.rst"
top-sweep-2,2026-12-26,tahoma_tvp,,,,,,,,"make checks-reset-sweep on one core with the bench compiled at -O0 (top-sweep-1 built at -Os): 253 s from 323 s (build 83 s from 300 s, runs 97.3 s and 72.5 s from 11.6 s and 11.3 s), same outcomes, every core cycle of the four windows met; bad case fails both runs; see top-sweep-2.rst"
top-bench-2,2026-12-26,tahoma_tvp,,,,,,,,"sign-off design and bench alone (--out build/so_bench_sweep -j 3) on the bench with +bist_sweep: design 14 of 14, bench 16 of 16 items, 79 s with the build at a load average of about 5; reset_core 210 us and reset_tap 111 us with the same BIST sweep lines as before the change; see top-sweep-1.rst"
tile-signoff-13,2026-12-26,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"whole sign-off run (signoff 1.6d, -j 3) on the tile rebuilt on a new machine (same final layout as tile-route-7): SIGNOFF PASS, 29 passed, goals and faults 4 of 4 among them, power 12.18 mW"
top-power-1,2026-12-26,tahoma_tvp,final,,,,14,0,20064.6,"signoff --only power,ir on top-route-11 rebuilt on a new machine (same figures as before): power 399.1 mW, 310.0 mW of it in the macros; sign-off's own drop 2.40% on VDD and 2.43% on VSS (tool row, signoff 1.6d); its instances.tsv feeds top-grid-2"
top-grid-2,2026-12-26,tahoma_tvp,final,,,,,,,"drop study on top-route-11's final database with sign-off's instance powers: worst at the row ends beside the east macro column and the spine's north end; M6 pairs every 2.7 um 1.34% and 1.49%, M9 shift and bump swap no gain; see top-grid-2.rst"
top-route-12,2026-12-26,tahoma_tvp,global route,-0.1205,,0.0064,9,0,,"M6 pairs every 2.7 um over the whole top grid: setup -120.5 ps after repair at global routing, 581 endpoints, worst in the band's output stage; stopped; see top-route-12.rst"
top-route-13,2026-12-26,tahoma_tvp,global route,-0.1515,,0.0072,18,0,,"M6 pairs every 2.7 um above the band only: -151.5 ps at global routing, 1,073 endpoints, worst in the band; see top-route-12.rst"
top-route-14,2026-12-26,tahoma_tvp,final,-0.1853,-133.2302,0.0046,2,0,20336.4,"extra M6 set over the spine's top 55 um, built with the floorplan's grid: -216.5 ps at global routing, -185.3 ps extracted; placement moved; see top-route-12.rst"
top-route-15,2026-12-26,tahoma_tvp,final,0.0006,0.0,0.0086,5,0,19980.9,"extra M6 set over the spine's top 35 um, built with the floorplan's grid: -27.7 ps at global routing, +0.6 ps setup and +8.6 ps hold extracted, router clean, 11,664 hold buffers; too little margin for sign-off; see top-route-12.rst"
tile-release-1,2026-12-27,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"signoff run --release on the tile of tile-route-7 (signoff 1.6d, -j 3): SIGNOFF PASS, 30 passed with record; without the clock-gate extra bench its two clock-gate mutants survive and the mutation bars pass; see tile-release-1.rst"
top-route-16,2026-12-27,tahoma_tvp,final,0.0186,0.0,0.0082,9,0,19845.5,"top-route-11's placement and tree with M6 pairs every 2.7 um over the spine's top 35 um added after the tree (top_pdn_north.tcl): global route -11.8 ps after repair, 9 tracks over, router clean once pdngen's stray V6 vias in the band were removed (176 violations before); extracted setup +18.6 ps, hold +8.2 ps; drop estimate 1.44% and 1.49%; see top-route-16.rst"
ci-1,2026-12-27,both,,,,,,,,".ci/run (make ci) in a clean checkout of 52c8148 with an empty HOME, beside make-signoff-2: CI PASS in 42.5 minutes, the full BIST reset sweeps (reset_core 99.9 s, reset_tap 75.1 s) among its checks"
tile-signoff-14,2026-12-27,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"whole sign-off run of the tile in make-signoff-2 (clean checkout of 52c8148, -j 12, 17 min): SIGNOFF PASS, 29 passed, figures as tile-signoff-13"
top-signoff-11,2026-12-27,tahoma_tvp,final,0.0201,0.0,0.0075,9,0,19895.4,"whole sign-off run of the top in make-signoff-2 on top-route-16's layout (-j 12, 78 min): SIGNOFF OPEN, 29 passed, slack 96 of 96; open: ir (tool row, 2.44% and 2.52%) and goals (die area 92,624 um2); no ECO needed; see make-signoff-2.rst"
top-checks-12,2026-12-27,tahoma_tvp,final,0.0151,0.0,0.0075,,,19895.4,"own checks in make-signoff-2 on the final netlists: flat timing in four modes at both corners (setup +15.1 ps, hold +7.5 ps), clock skew (flat core_clk 44.8 ps), cell mix (hold 3.67%, SLVT 17.8%), scan shift (105 chains, 62,998 bits), four-state reset, BIST through the TAP and the drop at 1.6 mW a macro (1.44% and 1.51%) all pass; both levels equivalent"
make-signoff-2,2026-12-27,both,final,0.0201,0.0,0.0075,9,0,19895.4,"make signoff in a clean checkout of 52c8148 with an empty build folder: tile SIGNOFF PASS, top SIGNOFF OPEN (ir tool row, die-area goal), no ECO needed, handoff of both levels, own checks and equivalence pass; exit 0 in 154.5 min; see make-signoff-2.rst"
handoff-2,2026-12-27,both,final,,,,,,,"make handoff inside make-signoff-2 at 52c8148: 38 files, 816.7 MB; the ten committed views equal the built ones (rebuilt 5 of 5 at each level); the manifest marks the tree dirty for runs/signoff.csv, which the sign-off runs' --record had rewritten"
top-sweep-3,2026-12-27,tahoma_tvp,,,,,,,,"make checks-reset-sweep on two cores (taskset, load average about 16) with the request windows from core cycle 0: reset_core and reset_tap with +bist_sweep=full pass, every core cycle 0 to 176 of the request and 2 to 117 of done met under both resets, the TAP reset's cycle-0 step held one TCK cycle in Pause-DR, 534 us and 411 us simulated, 104.2 s and 81.0 s, 248 s with the build (61 s); TAP reset's change now between 31 and 32; bad cases bist_sweep_skip_cycle.sed and bist_sweep_skip_cycle0.sed exit 1; sign-off runs' sweep lines unchanged; see top-sweep-3.rst"
top-bench-3,2026-12-27,tahoma_tvp,,,,,,,,"sign-off design and bench alone (--only design,bench -j 2) on the bench with the cycle-0 step of the full sweep: design 14 of 14, bench 16 of 16; all 11 runs print the same lines as in top-signoff-11 at 52c8148, but for the $finish line number and the wall and CPU times"
selftest-sweep-1,2026-12-27,tahoma_tvp,,,,,,,,"make checks-selftest-sweep (the full reset sweep's two bad cases, moved out of CI's checks-selftest): both exit 1 as expected, the cycle-0 case on 'the first is 0' in reset_core and reset_tap; about ten minutes beside the top's release run"
top-release-1,2026-12-27,tahoma_tvp,final,0.0201,0.0,0.0075,9,0,19895.4,"signoff run --release on make-signoff-2's layouts at 52c8148 (-j 12, 93 min): SIGNOFF FAIL, 30 passed; failed: ir (tool row, 2.44% and 2.52%) and goals (die area), the two items open in top-signoff-11; see top-release-1.rst"
plan-estimate-1,2026-12-27,tahoma_tvp,,,,,,,,"flow/scripts/plan_estimate.py on 1.0's final layout and the planned 1.1 landscape boxes: every main transfer shorter but the fallback (240 to 350 um); busiest landscape cut 1,467 bits on 4,190 tracks; 2,170 nets measured across the portrait spine's south end; see plan-estimate-1.rst"
plan-estimate-2,2026-12-27,tahoma_tvp,,,,,,,,"plan_estimate.py on the reviewed 1.1 floorplan (macros in two rows of two facing a bank column, lanes 4 to 11 in tiles 2 and 5 columns, no M2-M4 over macros): fallback 348 um, lanes to pins up to 158 um, busiest upright cut 1,467 bits on 3,102 tracks; see plan-estimate-2.rst"
tile-route-8,2026-12-27,tvp_fill_tile,final,0.0069,0.0,0.0086,0,0,3457.7,"tile for the landscape top: die 44.388 x 114.48 um with 0.81 um margins, 69.9% placed, 558 pins on the south edge on M5 and M3 by turns on their tracks (origin step 0.432 um); chains 560 to 561, longest hop 23.8 um; flow's own timing; see tile-route-8.rst"
tile-signoff-15,2026-12-27,tvp_fill_tile,final,0.0166,0.0,0.0087,0,0,3457.7,"whole sign-off run (signoff 1.6d, -j 6, 18 min, with record) on tile-route-8 and its views: SIGNOFF PASS, 29 passed, drop 0.41% VDD and 0.39% VSS, skew 25.1 ps, power 12.21 mW, die 5,081.5 um2 against 5,160"
top-rc-1,2026-12-27,tahoma_tvp,,,,,,,,"global-route estimate against extraction on 52c8148's top (make rc-correlate, make rc-repair-trial, slow corner): extraction's R per um is 5 to 34% under the platform's on M2 to M7; with the fitted values of flow/scripts/top_estimate_rc.tcl the same 5_1_grt layout estimates -1.6 ps where the platform's read -11.8 ps (extracted +19.3 ps), read_select[8] into g_skid[11].g_out[1].word[15] wire 88.2 ps against 97.1 (extracted 65.4); the repair after global routing counts 2,721 long wires and adds 8,111 buffers against 6,209 and 10,758, its limit moving from about 49 to 54 um of route; the flow was not run with the values; see top-rc-1.rst"
top-ir-3,2026-12-27,tahoma_tvp,final,,,,,,,"signoff run --only ir (1.6d) on release 1.0's top-route-16 layout: ir open at 2.48% VDD and 2.54% VSS, each macro still counted at its Liberty power (7.95 mW) plus 1.6 mW; tool row kept; see top-ir-3.rst"
top-grid-3,2026-12-27,tahoma_tvp,cts,0.0117,0.0,0.0100,,,,"top grid for the 1.1 landscape outline: M5 pairs every 2.592 um (an eighteenth of the inner tile pitch) and an M5 pair at each row end beside the macros' pin edges; the drop estimate at 1.6 mW a macro after the tree falls from 1.55%/1.42% (old grid, afcbacb) to 0.89%/0.89% on the flow's own placement and tree, 1.62%/1.60% with the tile at 1.25 times; the band's M5 share 13.3% to 12.4%; 3.888 um read 1.20% on VSS at the tiles' clock gates; routing not run; see top-grid-3.rst"
top-land-1,2026-12-27,tahoma_tvp,global route,,,,27068,,,"landscape top (372.816 x 233.01 um) with the south-edge tile, bank strips, band parts per tile column, scatter bus and skid in the band: +25.6 ps placed, +8.4 ps after the tree; global route 27,068 tracks over (12.8% of the die); stopped in the repair; see top-land-1.rst"
top-land-2,2026-12-27,tahoma_tvp,place,,,,,,,"no bank strips: global route before the tree 27% of the die over, banks spread into neighbouring columns; see top-land-1.rst"
top-land-3,2026-12-27,tahoma_tvp,global route,,,,2534,,,"strips back, skid of lanes 4 to 11 in their columns: 5,189 tracks over before the tree, 2,534 after, all edges with free tracks; route-stage repair found 14,963 long wires and put in 50,526 buffers, 9,668 endpoints failing; stopped; see top-land-1.rst"
top-land-4,2026-12-27,tahoma_tvp,place,,,,,,,"scatter bus held in the middle: 21% of the die over before the tree; see top-land-1.rst"
top-land-5,2026-12-27,tahoma_tvp,place,,,,,,,"scatter bus last stage per pair of neighbouring tiles (RTL), left to the placer: 14% over before the tree, in the half-tile parts of lanes 4 to 11; see top-land-1.rst"
top-land-6,2026-12-27,tahoma_tvp,place,,,,,,,"lanes 4 to 7 and 8 to 11 with a whole tile's part: 16% over before the tree, M2 and M4 in the band; see top-land-1.rst"
top-land-7,2026-12-27,tahoma_tvp,place,,,,9936,,,"every lane's skid storage in its tile's column: 9,936 tracks over before the tree, all edges with free tracks; lanes 0 to 3's first transport stages found in the middle part; see top-land-1.rst"
top-land-8,2026-12-27,tahoma_tvp,global route,,,,484,,,"region fix and the top-grid-3 grid: +10.0 ps placed, 3,336 tracks over before the tree and 484 after, all with free tracks; route-stage repair found 18,567 long wires and put in 88,911 buffers; stopped; see top-land-1.rst"
top-land-9,2026-12-27,tahoma_tvp,route,-0.3053,-111.3922,-0.0116,484,4450,,"route-stage repair skipped: detailed routing ended with 4,450 violations and the route stage's estimate at -305.3 ps setup (1,608 endpoints: scatter -270 ps, fallback -231 ps, output control to the skid -183 ps); see top-land-1.rst"
handoff-3,2026-12-27,both,final,,,,,,,"make signoff's manifest steps in its order on make-signoff-2's layouts, in a clean clone at 52c8148 with the saved tree state cherry-picked: after the top's placement check with --record rewrote runs/signoff.csv, make handoff with the state saved at the start gives 38 files, 816.7 MB, tree clean (make handoff alone: tree dirty for runs/signoff.csv); flow/scripts/pin_order.py edited before or during the run, or a commit during it, gives tree dirty; see handoff-3.rst"
top-shift-skew-1,2026-12-27,tahoma_tvp,final,,,,,,,"make -j2 checks-shift-skew on the release layouts (52c8148) in shift mode, each clock port moved early and late and the three spread apart: between registers setup tolerates 1.998 ns (fabric_clk late or jtag_tck early, lockup scan_lockup_27_10 to u_tap.bist_req in chain 27) and 2.136 ns (core_clk late or fabric_clk early, chain 29), hold 2.5 ns or more in every case; scan outputs keep their budgets to 1.137 ns (scan_out[27]); PASS against 1.0 ns; bad cases (no tile SPEF, limit 2.4 ns) exit 2 and 1; see top-shift-skew-1.rst"
plan-estimate-3,2026-12-27,tahoma_tvp,,,,,,,,"plan_estimate.py after the layout runs' changes (scatter copies under their pairs, skid and first transport stages in the columns, skid rows added): scatter last stage 104 um, control to skid 237 um, skid to output word 122 um, busiest upright cut 688 bits; see plan-estimate-3.rst"
top-land-10,2026-12-27,tahoma_tvp,route,-0.0700,-4.6198,-0.0041,18,1386,,"scatter bus held in place, setup repair alone at global routing: global route met +12.0 ps after repair with 18 tracks over; the router stopped at 1,386 violations where the band meets the macro rows; route-stage estimate -70.0 ps; see top-land-1.rst"
top-land-11,2026-12-27,tahoma_tvp,route,-0.0967,-8.3807,-0.0112,1027,1221,,"outer output parts in the band's lower 20 um: 1,027 tracks over, +4.3 ps after the global-route repair, router stopped at 1,221 violations in the band's upper part under tiles 0 and 7; route-stage estimate -96.7 ps; see top-land-1.rst"
top-land-12,2026-12-27,tahoma_tvp,route,-0.1222,,-0.0169,7528,3946,,"top-land-11 with PLACE_DENSITY 0.65: cells spread, +4.9 ps after the global-route repair, but 7,528 tracks over and 3,946 router violations; route-stage estimate -122.2 ps; dropped; see top-land-1.rst"
ci-2,2026-12-27,both,,,,,,,,".ci/run (make ci) in a clean clone of fadb0fb (the landing's flow: release 1.0's flow with the hand-off manifest fix, the shift skew check and the new study targets) with an empty HOME, beside a landscape top run: CI PASS in about 30 minutes; later commits change records only"
top-land-13,2026-12-27,tahoma_tvp,route,-0.0766,,-0.0039,120,1152,,"free stripe 12 um, outer output parts 30 um: +13.0 ps after the global-route repair, router stopped at 1,152 violations; see top-land-1.rst"
top-land-14,2026-12-27,tahoma_tvp,route,-0.0815,-3.3870,-0.0048,767,675,,"as -13 with 55% of M2 kept in hand by the global router: +8.4 ps after its repair, router stopped at 675 violations; see top-land-1.rst"
top-land-15,2026-12-27,tahoma_tvp,route,-0.1126,,-0.0053,2545,808,,"as -14 with 65% of M2 and 30% of M3 in hand: more overflow, 808 violations; dropped; see top-land-1.rst"
top-land-16,2026-12-27,tahoma_tvp,final,-0.0132,-0.0325,0.0031,767,0,,"as -14 with a second call of the detailed router: route closed (0 violations); extracted setup -13.2 ps on the fallback and the projection's multiplies, hold +3.1 ps; 86,870 um2; commit 92193c0; see top-land-1.rst"
top-signoff-12,2026-12-27,tahoma_tvp,final,-0.0038,-0.0038,-0.0345,767,0,,"signoff --only parasitics,slack,clocks,electrical on top-land-16 (commit 92193c0): parasitics pass; slack 90 of 96 (setup -3.8 ps on one fallback endpoint, shift-mode removal -34.5 ps on jtag_trst_n into the core reset synchronizer); electrical 20 of 25 (2 slew pins at 0.343 ns, 4 scan_out ports without a buffer); clocks 37 of 38 (shift port skew 0.259 ns against 0.25); see top-signoff-12.rst"
top-reset-1,2026-12-27,tahoma_tvp,route,-0.0874,-23.7638,0.0077,4,0,,"release 1.0 flow on 4 threads with core_rst_n at 272 ps against core_clk and no lift of the stop on unrouted nets: 0 open nets, 0 router violations; extracted core_rst_n to s_axis_tready -76.5 ps and to m_axis_tvalid -70.3 ps (listed); see top-reset-1.rst"
top-mutants-1,2026-12-27,tahoma_tvp,,,,,,,,"sign-off lock design bench coverage mutants on main at 7575d80 (-j 4): bench and coverage pass; mutants all 25 of 30 (83.3%, fail), control 16 of 20; nine survivors that change no port, bank 7's write_from_update not set aside; see top-mutants-1.rst"
top-mutants-2,2026-12-27,tahoma_tvp,,,,,,,,"the same on the RTL of top-mutants-1 (--out build/so_mut -j 4): mutants pass, all 26 of 30 (86.7%) with bank 7's write_from_update set aside by the RAM rule, control 16 of 20 (80%); lines 99.87%, branches 99.24%; see top-mutants-1.rst"
top-route-17,2026-12-27,tahoma_tvp,final,-0.0459,-3.6778,-0.0014,1,0,,"first layout of the mended top RTL (24-entry skid, 58 top chains) on release 1.0's floorplan settings: die 247.37 x 395.82 um from the larger netlist; the projection went to the spine's north end, 300 um from the input stream, and 228 of 261 failing endpoints run from u_stream_in.beat_data into its products; see top-route-17.rst"
top-route-18,2026-12-27,tahoma_tvp,route,0.0020,0.0,0.0089,25,0,,"top-route-17 with the projection held in the band beside the input stream during global placement: -281.0 ps after placement, +6.8 ps after the tree, +2.0 ps at global routing after repair with 25 tracks over, no router violation; taken into the flow; see top-route-18.rst"
top-route-19,2026-12-27,tahoma_tvp,route,0.0023,0.0,0.0091,1,24,,"top-route-17's netlist with the projection free and TOP_UTILIZATION 53 (die 251.37 x 402.30 um): +12.6 ps placed, +3.8 ps after the tree, +2.3 ps at global routing, router stopped at 24 violations; not taken for the die area; see top-route-18.rst"
top-route-20,2026-12-27,tahoma_tvp,final,-0.1114,-1.4627,0.0089,53,0,,"the flow with the projection in the band and core_rst_n's 272 ps budget: final -111.4 ps on the listed core reset port paths, -56.0 ps on a projection path with 58 ps of clock skew and -38.0 ps on 139 skid reads into the output words (read_select's tree to 448 read gates, entries spread up the spine); 53 tracks over, no router violation, no open net; see top-route-18.rst"
top-route-21,2026-12-27,tahoma_tvp,cts,-0.1297,-19.2906,0.0100,,,,"top-route-20 with each lane's skid entries held 100 um above the band in the spine's middle: -508.5 ps placed, -129.7 ps after the tree (output handshake -113.3 ps, projection -101.1 ps); stopped; see top-route-18.rst"
top-mutants-3,2026-12-27,tahoma_tvp,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants (-j 3) on the RTL with each lane's read select copy (9fd4964): bench 16 of 16, coverage 9 of 9; mutants all 25 of 30 (83.3%, under 85%) with the same five survivors as top-mutants-1, bank 7's write_from_update not set aside this time; control 16 of 20; listed in signoff/pending"
top-route-22,2026-12-27,tahoma_tvp,route,,,,6,,,"each lane's read select copy (9fd4964) and scan_en's nets held from placement's buffering (e2d1458): the stitch reached all 33,657 enable loads, but the repair at global routing flagged 68,508 long wires and added 183,044 buffers (21.8% of the area); stopped in detailed routing; see top-route-22.rst"
top-route-23,2026-12-27,tahoma_tvp,final,-0.1283,-0.3565,0.0076,6,347,,"top-route-22 with the flow's repair at global routing off and a hook repairing setup and hold there: -114.1 ps at global routing (core reset ports), router stopped at 347 violations, mostly M6 along the east tiles' west edges; see top-route-22.rst"
top-route-24,2026-12-27,tahoma_tvp,route,-0.1141,-0.6716,0.0093,6,347,,"top-route-23 with a second router call: 347 violations left, the count no longer falling; a scripted reroute of the 244 nets in them ended with 584; see top-route-22.rst"
top-route-25,2026-12-27,tahoma_tvp,final,-0.0824,-0.1720,,59,205,,"read select copies and the stitch's kept-buffer fix, scan_en's nets free in placement, the flow's repair at global routing (7,666 long wires, 11,952 buffers) and a second router call: final -82.4 ps, nearly all on the core reset's ports, but 205 router violations; not taken; see top-route-22.rst"
top-route-26,2026-12-27,tahoma_tvp,final,-0.1114,-1.4627,0.0089,53,0,,"top-route-20's flow and RTL again (74abe2f), on 8 threads from an empty build: the same placement and route; global route -125.1 ps (core reset ports), 53 tracks over, no router violation, no open net; final -111.4 ps on the core reset's ports, -56.0 ps on a projection path with 58 ps of clock skew and -38.0 ps on the skid's reads, hold +8.9 ps; die 247.32 x 395.82 um; the layout that sign-off judges; see top-route-22.rst"
tile-signoff-16,2026-12-27,tvp_fill_tile,final,,,,,,,"signoff run (1.6d, -j 4) on the tile rebuilt from its unchanged RTL on a new machine (the same placement as tile-route-7), with the top's bench on the top RTL of 9fd4964 (each lane's read select copy, since taken out): SIGNOFF PASS, 30 passed; not run again on the final top RTL"
tile-signoff-17,2026-12-27,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"signoff run (1.6d, -j 3) on the tile of tile-signoff-16 with the top's bench on the final top RTL (74abe2f): SIGNOFF PASS, 30 passed; setup +15.1 ps, hold +8.8 ps, skew 29.3 ps, drop 0.34%, mutants 96.7%"
top-checks-13,2026-12-28,both,final,,,,,,,"make checks-cell-mix checks-scan checks-xcheck checks-bist on top-route-26 (the netlists of top-signoff-13's layout folder) and tile-signoff-17's tile: hold buffers tile 1.96%, top 4.11% (12,143 cells, 939.2 of 22,848.9 um2), SLVT tile 7.9%, top 16.2%; scan shift through 114 chains, longest 571, 68,805 bits and 1,612,850 cell values compared, no mismatch, test mode held; no control output unknown after the resets (5,883 samples, RTL and netlists); BIST through the TAP on the netlists passes; both levels' last netlists EQUIVALENT to their RTL (make equiv)"
top-signoff-13,2026-12-28,tahoma_tvp,final,-0.0576,,0.0087,53,0,,"signoff run (1.6d, -j 12) on top-route-26 and its hand-off views: bench 16/16, coverage, crossings 17/17, gatesim 22/22, equiv, LVS, DRC and parasitics pass; slack 84/96 (setup -46.4 ps inside the top on 100 endpoints and -57.6 ps on the core reset's port path; hold +8.7 ps; shift +628.3 ps), electrical 24/25 (scan_out[43], [45] without a port buffer), size (86,046 cells against 84,000), ir (tool row, 2.22%/2.53%), mutants (26 of 30 passed, but the row listing the earlier miss failed), exceptions (two with no path), levels (the tile's older report), faults (the TCK reset bypass now covered by the copy), record (release 1.0's figures), routing (a rule session killed for memory); clocks 38/38 and SDC 40/40 pass; SIGNOFF FAIL; see top-signoff-13.rst"
top-route-27,2026-12-28,tahoma_tvp,final,-0.1114,-1.4627,0.0089,53,0,,"make synth to final at 2a1d115 (top-route-26's RTL and flow, with the test-mode exception from core_rst_n to the AHB read data taken out of the constraints), on 8 threads in the same build: the final DEF equals top-route-26's line for line (dates aside), so top-signoff-13's extraction and report serve its ECO; global route -125.1 ps, 53 tracks over, no router violation, no open net"
top-faults-1,2026-12-28,tahoma_tvp,final,,,,,,,"tests/faults/plant_netlist.py on a copy of top-route-26's 6_final.v (the raw core reset into the TCK synchronizer's output, and the TCK copy's two flip-flops taken out), then tests/bist/bist_netlist.py --test reset_core: BENCH FAIL with 9 errors in the BIST request sweep (MBIST_CTRL captures 1 before the request, outcome not ordered by the reset's time), in 79 s; the fault tck_reset_sync_bypass now plants this"
top-eco-27,2026-12-28,tahoma_tvp,final,-0.1839,-8.3379,0.0089,53,0,,"make eco on top-route-27 with top-signoff-13's report and extraction, the stage as it stood (repair_design, then timing repair): two port buffers; repair_design buffered 90 long wires with chains of BUFx2 and took the skid's reads to -183.9 ps in the flow's extraction (from -38.0); not taken; the stage drops repair_design"
top-eco-28,2026-12-28,tahoma_tvp,final,-0.1114,-1.3036,0.0089,53,0,,"make eco without repair_design: two port buffers, 30 cells resized, 87 nets routed again with no violation; flow extraction -111.4 ps on the core reset's ports and -23.3 ps inside the top (skid reads), the projection path closed; signoff --only parasitics,slack,electrical on it, stopped after the timing runs: func SS -24.7 ps on 97 skid-read endpoints plus the two reset port paths (-57.6, -43.0 ps), TT and FF only the reset ports, shift clean; rerun after -29 to the same layout (hand-off views unchanged); the layout of top-signoff-14"
top-eco-29,2026-12-28,tahoma_tvp,final,-0.1114,-1.3307,0.0089,53,0,,"as -28 with the router's repair told to go on past the unreachable reset port paths and to price period at 20 times area: 26 cells resized, -22.6 ps inside the top, TNS -1.33 ns; the repair still stopped (further steps gained less than they cost); no gain, not taken"
top-signoff-14,2026-12-28,tahoma_tvp,final,-0.0576,-0.7741,0.0087,53,0,22850.1,"signoff run (1.6d, -j 12, --record) on top-route-27 after the ECO top-eco-28, with tile-signoff-17's report: 25 checks pass, routing, exceptions, levels and mutants (86.7%, control 80%) among them; slack open (-24.7 ps on 97 skid-read endpoints, -57.6 ps on the core reset's port path, hold +8.7 ps, shift +628.5 ps), size open (86,046), ir open (tool row, 2.22%/2.53%), goals open (die area); electrical, faults and record fail only on pending rows that are no longer needed (port buffers added, the TCK reset fault caught, figures recorded), since removed; SIGNOFF FAIL; see top-signoff-14.rst"
top-checks-14,2026-12-28,both,final,-0.0576,,0.0087,,,22850.1,"make checks-flat checks-clock checks-shift-skew checks-cell-mix checks-scan checks-xcheck checks-bist checks-ir and make equiv on top-route-27 after top-eco-28 (top-signoff-14's layout folder and parasitics) with tile-signoff-17's tile, beside top-signoff-14: flat setup -57.64 ps slow and -2.09 ps fast in func, capture and bist on the core reset's port path (listed), -24.67 ps on the skid's reads (listed), hold +22.41/+8.68 ps, shift +625.07/+9.05 ps; clock script passes in every mode and corner (core_clk 33.89 ps across the hierarchy, 8.20 ps in a tile); shift skew 1.810 ns between registers, scan_out[33] to 1.010 ns; hold buffers 4.11%, SLVT 16.16%; scan shift 114 chains, 68,805 bits, no mismatch; xcheck 5,883 samples, none unknown; BIST through the TAP passes; drop at 1.6 mW a macro 1.41%/1.25%, 2.19%/1.99% with the tile at 1.25 times; top netlist EQUIVALENT"
ci-4,2026-12-28,both,,,,,,,,".ci/run (make ci) in a clean clone of 4848943 with an empty HOME, beside top-signoff-15 and the own checks: CI PASS in about 46 minutes; later commits change the README, documents, run records and signoff/pending only"
top-signoff-16,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only faults (1.6d, -j 4) on the layout of top-signoff-14 without the pending row of the TCK reset fault: PASS, 6 of 6 faults caught (176 s)"
top-signoff-15,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only electrical,faults (1.6d, -j 6) on the layout of top-signoff-14 without the pending rows of the port buffers and the TCK reset fault: electrical PASS 25 of 25 (port buffers pass), faults PASS 6 of 6; 92 minutes"
top-route-28,2026-12-28,tahoma_tvp,final,-0.1286,,0.0077,305,216,,"make synth to final at 07e2772 (13-entry skid, 79,017 cells) with the flow as it stood (56%, projection held in the band), 8 threads: die 240.894 x 385.560 um (92,879 um2, over release 1.0's 92,624), 305 tracks over, 216 router violations; -128.6 ps on the core reset's ports and -83.1 ps on skid reads at the final stage; not taken; see top-route-29.rst"
top-route-29,2026-12-28,tahoma_tvp,final,-0.1047,-0.3910,0.0075,12,0,,"make synth to final at 64144af (57%, projection left to the placer as in release 1.0), 8 threads: die 239.706 x 383.670 um (91,968 um2), 12 tracks over, no router violation, no open net; global route -114.7 ps on the core reset's ports; final -104.7 ps on them and -16.8 ps on beat_data into the projection's products, hold +7.5 ps; placed utilization 54.2%, 58 chains of 480 to 485; the layout that sign-off judges; see top-route-29.rst"
top-route-30,2026-12-28,tahoma_tvp,route,,,,,370,,"as top-route-29 but with the projection held in the band, 6 threads in a scratch worktree: the router left 370 violations and unrouted nets, and the route stage stopped; not taken"
top-signoff-17,2026-12-28,tahoma_tvp,final,-0.0504,,0.0075,,,,"signoff run --only parasitics,slack,electrical (1.6d, -j 12) on top-route-29 before any ECO, 63 minutes: parasitics and electrical (25/25) pass; slack 87/96: setup -12.35 ps on 20 endpoints from u_stream_in.beat_data into u_project.product_* in func, capture and bist at SS, -50.4 ps SS and -15.5 ps TT on core_rst_n to s_axis_tready; the skid's reads meet; hold +7.5 ps"
top-signoff-18,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only size,goals (1.6d) on 64144af: size passes its limit at 78,977 synthesized cells against 84,000 and fails only on the pending row, since removed; goals could not run without the other checks' figures"
top-eco-30,2026-12-28,tahoma_tvp,final,-0.1048,,0.0075,,,,"make eco on top-route-29 with top-signoff-17's report and extraction: no port buffer needed, 83 cells resized, 263 nets routed again; flow extraction -104.8 ps on the core reset's ports and -0.2 ps on the projection paths (from -16.8 ps); no sign-off run on it"
top-bench-25,2026-12-28,tahoma_tvp,rtl,,,,,,,the top bench's 11 runs (seed 1) at b2226b7's bench: on the RTL of bef5251 reset_core fails with 5 errors (a BIST request lost at a core reset 38.6 to 59.0 ns after Update-DR and with TCK stopped) and tap with 12 (DROP_COUNT over in every held BIST cut round); on 07e2772 all 11 pass; output stalls of 1 to 30 cycles at output beats 5 to 254 (a scratch copy of the bench) cost exactly their length with the 13-entry skid
top-signoff-19,2026-12-28,tahoma_tvp,rtl,,,,,,,"signoff run --only bench (1.6d, -j 4) at 559484c: bench PASS 16 of 16 items, the new reset_core and tap checks included, 121 s"
ci-5,2026-12-28,both,,,,,,,,"the project's CI on b414eae (make ci from a clean checkout): failed; check-bump-sources found signoff/tahoma_tvp.toml's power sources still those of the earlier floorplan, and sign-off's mutants check caught 25 of the 30 mutants over all modules (83.3%, at least 85%) and 16 of 20 in control logic after the RTL edits of 07e2772 moved the draw; both answered in 012f21b and 0ae7963"
top-mutants-4,2026-12-28,tahoma_tvp,rtl,,,,,,,"signoff run --only bench,mutants (1.6d, -j 3) at 012f21b's bench in a scratch worktree: bench 16 of 16, mutants PASS, 26 of 30 over all modules (86.7%) and 16 of 20 in control logic (80%); the transport_valid reset mutant is caught by reset_core's BIST request just after a core reset; see tb/README.rst, Mutants"
top-signoff-20,2026-12-28,tahoma_tvp,final,,,,,,,"whole signoff run (1.6d, -j 10) on top-route-29 after top-eco-30 at b414eae's bench with 0ae7963's power sources: killed by the machine's out-of-memory handler after 4136 s while three flat timing sessions of the own checks ran beside it; up to then size, placement, design, structure, grid, bench (16/16), coverage, equiv, crossings, rtl, macros, power, lvs and gatesim (22/22) passed and ir was open on its tool row (2.44% VDD, 2.58% VSS); not used for sign-off"
top-checks-15,2026-12-28,both,final,-0.0504,,0.0075,,,20225.3,"make -k -j3 checks CHECKS_TOP_OUT=build/signoff/top_full31 (top-signoff-20's layout folder and parasitics, top-route-29 after top-eco-30) with tile-signoff-17's tile, and make equiv LEVEL=tahoma_tvp: flat setup -50.44 ps slow in func, capture and bist on core_rst_n to s_axis_tready (listed), +3.93 ps fast, the worst path inside the top +10.18 ps slow (AHB registers into the fill sequencer), the projection paths met; hold +22.09 ps slow and +7.49 ps fast; shift +571.24/+885.94 ps; clock script passes in every mode and corner (core_clk 38.43 ps across the hierarchy slow, 27.27 ps fast, 8.20 ps in a tile; fabric_clk 2.07 ps; TCK 4.21 ps); shift skew 1.907 ns between registers, the scan outputs to 0.931 ns (printed, not judged); hold buffers 4.87% (12,461 cells), SLVT 17.17% of 134,445 top cells; scan shift 114 chains, 71,469 bits, no mismatch; xcheck 5,883 samples, none unknown; BIST through the TAP passes; drop at 1.6 mW a macro 1.47%/1.20%, 2.27%/1.92% with the tile at 1.25 times; top netlist EQUIVALENT (two steps, by way of synthesis); make exits 2 on the flat setup miss alone"
tile-signoff-18,2026-12-28,tvp_fill_tile,final,0.0151,0.0,0.0088,0,0,3457.3,"signoff run (1.6d, -j 5, --record) on the tile of tile-signoff-17 at 0ae7963, whose top bench runs the top's RTL of 07e2772 and the bench of 012f21b: SIGNOFF PASS, 29 passed; setup +15.1 ps, hold +8.8 ps, drop 0.34%, mutants 96.7% (29 of 30) and 90% in control logic; run because top-signoff-21's levels check found tile-signoff-17's report older than the top's RTL"
top-signoff-22,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only parasitics,slack (1.6d, -j 9) on the layout of top-signoff-21 without the three removed slack rows: stopped during extraction, after about 20 minutes, to give the machine to the local CI run ci-6; no result"
top-signoff-23,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only levels (1.6d) with tile-signoff-18's report: levels PASS (the tile's report is newer than every file it records)"
ci-6,2026-12-28,both,,,,,,,,".ci/run (make ci) in a clean clone of 4c23405 with an empty HOME, beside tile-signoff-18 and top-signoff-24: CI PASS in 51 minutes; check-bump-sources passes, the top bench's mutants 26 of 30 and 16 of 20; later commits change the README, documents and run records only"
top-signoff-24,2026-12-28,tahoma_tvp,final,,,,,,,"signoff run --only parasitics,slack (1.6d, -j 4) on the layout of top-signoff-21 without the three removed slack rows, beside the local CI ci-6: extraction and all twelve timing sessions ran, and the run was stopped 14 minutes after the last session ended, before it printed a verdict, to land within the session; no result"
