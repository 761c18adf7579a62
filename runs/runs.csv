run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
slice-outline-135,slice,place,65.3,0,0.3,,,3124.9,602b7ab,plan outline 135 x 74.25 um gives 44.7% utilization; width reduced
slice-outline-98,slice,place,55.6,0,0.3,,,3127.9,602b7ab,97.74 x 74.25 um gives 61.9% utilization; outline kept
slice-grid-m5,slice,place,55.6,0,0.3,,,3127.9,602b7ab,static drop estimate 0.96% with M5 straps at 5.4 um and 0.55% at 2.7 um; 2.7 um kept
slice-synth-figures,slice,place,40.8,0,-3.0,,,3134.5,602b7ab,synthesis without the longer-wire figures; 15 ps less slack; figures kept
slice-place-1,slice,place,55.6,0,0.3,9,,3127.9,602b7ab,abstract and timing views written; early sign-off PARTIAL with every judged group passing
sizing-8-4,both,synth,15.9,0,,,,3837.3,2abb4aa,8 slices 207730 cells; 4 slices 126337; NUM_SLICES kept at 8
slice-cts-shared,slice,cts,-52.1,,-120.2,,,,2abb4aa,SRAM clock pins on a shared tree net slow its leaves to 589 ps; hold repair stopped at 4215 buffers
slice-cts-1,slice,cts,16.7,0,15.0,,,,2abb4aa,a clock buffer of its own per SRAM; flow figures on placement wires
slice-route-1,slice,route,38.7,0,12.1,17,0,3361.4,2abb4aa,first sign-off run; drop 0.85% VDD and 0.88% VSS at the tag SRAM over the 0.8% share
slice-route-m6,slice,route,,,,1,0,,2abb4aa,M6 global-route adjustment 0.25 to 0.10; detailed routing clean in both
slice-tag-grid,slice,route,,,,2,0,,2abb4aa,tag SRAM M5 straps at 0.9 um; drop 0.67% VDD and 0.45% VSS
slice-signoff-1,slice,signoff,31.6,0,13.6,1,0,3356.6,2abb4aa,SRAM inputs 68 ps; sign-off FAIL only in gatesim fault runs and mutants (testbench)
top-outline,top,floorplan,,,,,,,21e7699,slice 97.74 x 74.25 um; die 298.2 x 387.7 um from the aspect ratio; head band 60 um
top-place-trial,top,place,-305.5,-121316.6,,,,,21e7699,trial slice outline 135 x 74 um; fences under the pins and above the column; soft blockages in the row gaps
top-place-1,top,place,-1382.5,-1467479.4,-7.4,,,16303.5,21e7699,real slice views; long paths through skid load; merge take chain and select
top-place-2,top,place,-644.4,-908193.1,-7.6,0.0925,,13194.6,84a0a34,spine pipeline fixes; routability mode off; xp cells barred in the repair hook
top-place-3,top,place,-78.1,-6650.7,-10.0,,,13551.9,12e8df2,fences released after global placement; repair_design inserts 10668 buffers
top-place-4,top,place,17.6,0,-9.4,,,13559.2,12e8df2,local reset register per spine unit and row; SLVT allowed in repair (6.4%); early sign-off passes
top-cts-1,top,cts,-31.3,-329.7,-0.9,,,14890.3,12e8df2,tree skew 17.5 ps; worst paths slice scan_out of the upper rows to the south edge and dispatch clock-gate enables
top-cts-2,top,cts,-75.4,-932.0,-2.9,,,14577.8,d235dc9,slice scan ports keep 172 ps; dispatch gate enables -75 ps; useful skew 80 ps gave the same
top-grt-1,top,grt,,,,0.29,,,d235dc9,global route of top-cts-2 failed: 29% of the die over capacity along the spine column
slice-signoff-2,slice,signoff,4.1,0,1.6,,0,3360.3,0e1894c,SIGNOFF PASS; scan ports keep 172 ps inside
top-grt-2,top,grt,12.7,0,-2.6,0.28,,14989.8,6bffa42,rows in column and half-gaps, last row partly in the foot; 28% of the die over capacity, worst beside the last row
top-grt-3,top,grt,5.2,0,10.5,0.20,,14782.8,6bffa42,gaps between rows 11.88 um; 20% over, still beside the last row
top-grt-4,top,grt,,,,0.24,,,6bffa42,all row registers in the gaps; 24% over, now along the upper column and the gaps
top-grt-5,top,grt,9.6,0,8.1,0.16,,14351.5,6bffa42,merge stage in the column and transport in the gap below each row; 16% over, congestion total 146727
top-grt-6,top,grt,,,,0.17,,,6bffa42,spare register moved to the gap as well; congestion total 170664, worse, taken back
top-grt-7,top,grt,4.3,0,0.3,0.18,,14929.7,6bffa42,transport registers 20 um or more from the column; tracks over 115% 112751, congestion total 153370
top-mutants-1,top,function,,,,,,,bbdf059,27 of 30 mutants caught (18 of 20 control) after four testbench checks
top-grt-8,top,grt,,,,0.22,,,bbdf059,select update registers fenced beside the control fence; congestion total 380692; taken back
top-grt-9,top,grt,-1153.4,-1215394.5,,0.72,,,90c1535,global route of top-grt-7's settings let go on with its overflow; repair against the detours left 72% over; stopped before detailed routing
top-grt-10,top,grt,19.5,0,8.1,0.23,,,fc908b6,gaps and column closed to global placement outside the fences (a step towards fc908b6); congestion total 528252
top-grt-11,top,grt,14.2,0,4.5,0.18,,,fc908b6,fences take the logic in front of a register eight levels deep (a step towards fc908b6); congestion total 210653
top-grt-12,top,grt,17.2,0,6.3,0.19,,,fc908b6,repair buffers with no pin in the column moved beside it (a step towards fc908b6); congestion total 199703
top-grt-13,top,grt,11.4,0,3.8,0.11,,,fc908b6,fences take cells a member drives alone and buffer chains are followed; congestion total 56906 max 142%; global routing finishes
top-drt-1,top,drt,11.4,0,3.8,0.11,1409,,fc908b6,detailed routing of top-grt-13 stalled at 1118 to 1409 violations after 16 passes in the head's north-west corner (hold buffers on request inputs); stopped after 40 min
top-grt-14,top,grt,12.7,0,1.3,0.11,,,f4b1c7a,hold repair with delay cells (3706 in place of 7004) and hold ends mended by buffers at D; congestion total 52310
top-grt-15,top,grt,9.1,0,4.7,0.10,,,f4b1c7a,accept fence 10 um past the request pins at each end; congestion total 68344 with the tightest spot in the column; taken back
top-drt-2,top,drt,12.7,0,1.3,0.11,634,,f4b1c7a,detailed routing of top-grt-14: 54463 to 634 violations after 16 passes (head's north-west corner and column); stopped for the 68 um head band
top-grt-16,top,grt,11.4,0,3.5,0.07,,,7e5b009,head band 68 um; congestion total 24349; the global route of the routing stage (23229) then failed on row 2's stretch of the column (1226 nets must cross against 1089 tracks)
top-grt-17,top,grt,12.7,0,6.8,0.05,,,421521e,buffers moved out of the column unless a net end lies in the column within a row's height (the slices' scan chains no longer climb it); congestion total 19173; global routing passes
top-drt-3,top,drt,-106.6,-12614.1,-7.6,0.05,0,,7c7f698,first routed top: detailed routing clean after 8 passes in 11 min; timing from the flat check on extracted wires
top-eco-1,top,eco,-106.2,-15256.4,0.5,,0,,c0950f4,ECO stage on the routed top: hold mended; setup and 12054 slew or load limits not repaired (later rounds undone)
top-eco-2,top,eco,-104.4,-6561.6,4.9,,0,,c0950f4 + trial settings (not committed),trial: 76 um head band and 40 ps setup margin after placement and the tree; not kept
top-grt-19,top,grt,-9.9,-59.8,10.4,,,,13b6fae,trial P1: M7 over the whole block with a pair in the spine column; congestion total 21917; setup and hold are the flow's estimate after the tree
top-drt-5,top,drt,-146.3,,-2.0,,0,,13b6fae,trial P1: detailed routing clean in 20.8 min; sign-off after the ECO stage: IR 1.12% VDD and 1.02% VSS; setup misses on scan inputs into the upper rows
top-eco-3,top,eco,1.6,0,-5.7,,0,,76742dc,trial P2: threshold swap before the repair; sign-off setup met; hold misses on 151 request inputs (reference register picked before extraction)
top-eco-4,top,eco,-3.8,-5.5,0.7,,0,,68d5bb5,trial P3: constraints read again after extraction; sign-off two setup misses at SS
top-eco-5,top,eco,4.07,0,0.66,,0,,0e86e96,trial P6: swap margins in ps and a last swap after the repair; sign-off slack passes in every mode
slice-budgets-1,slice,budgets,,,2.0,,,,e24481d,slice budgets in the eight routed contexts of P6: pass at the second split (worst margin 2.0 ps on wb_data output hold); the first split missed by 489.5 ps (scan_in) and 30.0 ps (output hold)
top-flat-2,top,flat,4.9,0,1.5,,,,ec86f00,flat timing of P6 with both netlists and SPEFs: passes every mode with the top registers' mean as reference (hold -19.4 ps with all registers' mean)
slice-signoff-3,slice,signoff,4.1,0,1.6,,0,3360.3,e24481d,SIGNOFF PASS at the second budget split; layout unchanged
top-signoff-2,top,signoff,4.07,0,0.66,,0,14766.5,5ea054f,whole sign-off of P6: 28 checks pass (drc 0 in 269 windows; IR 1.161%/0.979%; clocks 25.0 ps of 47.6); levels failed on run order only
top-signoff-3,top,signoff,4.07,0,0.66,,,14766.5,1cabd21,second whole run of P6, stopped by a machine restart before its clocks and drc checks ended (no verdict): ir failed with the slices' own-run power counted: 5.18% VDD and 5.95% VSS; the checks through routing passed
slice-signoff-4,slice,signoff,4.1,0,1.6,,0,3360.3,15ebd59,SIGNOFF PASS on a new machine from a clean build; figures as slice-signoff-3
top-grid-1,top,route,-3.8,-9.1,-0.2,,,,15ebd59,M8 and M9 at 5.4 um a pair: own IR check 0.878%/1.466% (sign-off 3.32%/3.39% at the slices' nodes) but routing changed: hold -5.9 ps before a last hold step and setup -3.8 ps after it; slice budget mbist_data -53.9 ps; not committed
top-ir-1,top,ir,,,,,,,9393e02,own IR check of P6 with each slice at 45.58 mW at its pins: 1.940% VDD (pass) and 2.945% VSS (fail); IR sum 2.61%/3.40%
top-signoff-4,top,signoff,4.07,0,0.66,,0,14767,e8cd39c,whole sign-off of P6 rebuilt on a new machine with the slices' own power (412.81 mW): SIGNOFF OPEN, 28 checks pass incl. levels and drc (0 in 269 windows); ir open under its tool row (5.18%/5.95% at the slices' nodes)
slice-sram-1,slice,sram,60.0,,,,,,8461b9a,SRAM path setup slack at SS on the slice of slice-signoff-4 (make sram_slack): worst 60.0 ps into data macro inputs in func and 300.8 ps in mbist; read data 235.2 ps; limit 40 ps
mbist-faults-1,top,function,,,,,,,6c2fd74,28 of 30 mutants caught (19 of 20 control) with a fault in every macro; slice 29 of 30 (19 of 20) with its own memory-test bench
slice-outline-2,slice,signoff,53.1,0,8.2,,0,7460,efb2495,reshaped slice 132.192 x 56.43 um with the update split by pair and one budget split (640 in; 580 out; outputs held 52 ps): SIGNOFF PASS (28 checks); SRAM inputs +67.4 ps; IR 0.666%/0.473%; 46.1 mW
top-outline-2,top,route,16.0,0,4.2,10904,0,101002,2f2c278,reshaped top 278.748 x 362.34 um (88.02 um head band) with merge strips in the gaps and M5-M7 pin-access reserve at 10%: detailed routing 0 violations; ECO own view setup +16.0 hold +4.2 ps; slice budgets miss output hold (61.1 ps against 52)
top-signoff-5,top,signoff,15.4,0,-2.5,,0,101002,2f2c278,whole sign-off of the reshaped top: SIGNOFF FAIL (26 checks pass; hold -2.5 ps on 6 endpoints at FF and 3 slews over 320 ps fail; ir open under its tool row at 4.19%/3.93%); 416.49 mW; mutants 27/30
top-ir-2,top,ir,,,,,,,2f2c278,own IR check of the reshaped top 1.014% VDD / 0.851% VSS; IR sum 1.680%/1.324%; sign-off's ir 4.19%/3.93% at the slices' injection nodes, every other instance within 0.81%
top-eco-2,top,eco,12.5,0,3.4,,0,101002,48bad99,ECO targets raised (hold 12 ps; slews 20% under the limit): sign-off slack passes (setup +12.5; hold +3.4 ps); electrical 3 slews at SS up to 410.3 ps; no whole run on this layout
slice-budgets-2,slice,signoff,52.2,0,11.5,,0,7460,ec9a926,slice rebuilt to the second split (outputs held 66 ps; scan outputs 22 ps): SIGNOFF PASS (28 checks); 46.1 mW
top-crossings-1,top,eco,12.1,0,6.1,6069,0,101002,ec9a926,chains of one-input cells across the spine column mirrored before detailed placement; flow takes the slices' clock-to-output 10% early: slews none over 320 ps; slice budgets PASS (worst +7.6 ps); flat timing +13.3/+6.4 ps
release-1.0,top,signoff,12.1,0,6.1,,0,101002,0e39433,make signoff SIGNOFF_ARGS=--record on a clean checkout (7832 s): slice SIGNOFF PASS (27; release bars PASS 28); top SIGNOFF OPEN (27 pass; ir open under its tool row at 4.19%/3.93%); 415.9 mW; every project check passes (flat +13.3/+6.4 ps; slice budgets +7.6 ps; SRAM +69.6 ps; IR top 0.989%/0.711%; sum 1.655%/1.184%; scan shift 80 chains; views read back)
mutant-collar-select-1,top,function,,,,,,,635ecef,mutant 13 (collar-select clock inverted in slice 5) survives at 27 of 30 (19 of 20 control): no top port shows it since the interface leaves the select's edges free; no test added
views-model-1,both,views,,,,,,,5bcade1,timing models against flat timing per port group at SS/TT/FF in every mode: early side takes each input pin's wire as a lumped load; no group optimistic (was up to +2.1 ps; the old table's 12.5/22.5 ps came from the flow's 0.90 early derate on the slices applied to the flat side); slice 1.4 to 5.5 ps pessimistic
top-ir-3,top,ir,,,,,,,0629626,slice supply pins cut at the M7 crossings (121 pieces a rail): sign-off's ir enters each slice's current over all of them and reads 0.90% VDD / 0.70% VSS (slices 0.50%/0.49%) against 4.19%/3.93%; grid check passes; pending row removed
ci-lanes-1,both,ci,,,,,,,b0bcbdd,CI steps in five lanes side by side in a working checkout with an empty build: 2581 s (was 4443 s one after another); 43 of 43 steps passed; layouts byte for byte the release's
ci-clean-1,both,ci,,,,,,,c4c8e38,.ci/run in a clean clone with an empty HOME and build: 2461 s (41 min) with 44 of 44 steps passed while the release runs shared the machine; ECO stage 679 s and top layout sign-off 1110 s set the floor; aim of 30 min not met
release-1.1,top,signoff,5.8,0,7.1,,0,101002,8aeb598,make signoff SIGNOFF_ARGS=--record on a clean checkout (6949 s): slice SIGNOFF PASS (27; release bars PASS 28); top SIGNOFF PASS (28; release-bars run not ended at landing, 22 checks passed); 416.5 mW; ir 0.898%/0.700%; every project check passes (flat +11.9/+10.7 ps; slice budgets +15.4 ps; SRAM +69.6 ps; IR top 1.001%/0.775%; sum 1.667%/1.247%; scan shift 80 chains; no timing model optimistic)
tb-dispatch-1,top,function,,,,,,,a21235c,workload in lane positions drawn afresh with busy-slice / sweep / one-lane cases in the same run (twelve runs at most): pre-mend dispatch 9a6dcc5 fails at 8 slices (699/934/700 per kcycle; no vector at edge 5) and at 4 (845/839/838); e999481 reads 1000 in all at both; old workload read 1000 on 9a6dcc5
top-dispatch-1,top,grt,-187.4,-47840.3,-85.1,,,,e999481,dispatch slots behind 128 clock gates: gates clocked 304 ps before the select registers (slot enable -187.4 ps at global route); head registers clocked 548 to 691 ps; hold repair after the tree added about 17500 cells; stopped in detailed routing
top-dispatch-2,top,eco,12.1,0,5.1,,0,,0dd3879,slots load through multiplexers; choice holds the credit; routed -127.2 ps (accept to compare 134 ends; configuration; select choice fan-out 460 ps of buffers in the fence); after the ECO stage +12.1/+5.1 ps on its extraction
top-dispatch-3,top,eco,11.8,0,5.1,,0,,56ffcaf,select unfenced and back-pressure by lane: routed -120.8 ps; after the ECO stage +11.8/+5.1 ps; sign-off slack PASS but electrical FAIL (12 slews up to 365 ps at SS; req_valid and req_config without port buffers)
dispatch-signoff-1,top,signoff,11.1,0,2.0,,0,101002,a2768ca,make signoff_slice and signoff_top with --record and every project check of make signoff on one working-checkout build: slice SIGNOFF PASS (28); top SIGNOFF PASS (29); 446.4 mW; ir 0.80%/0.71%; flat +8.9/+3.2 ps; slice budgets +16.7 ps; SRAM +69.6 ps; IR top 1.008%/0.796%, sum 1.673%/1.300%; scan shift 88 chains with a capture; SLVT on final layouts 0% / 12.1%; no model optimistic over 1 ps; release bars and CI not run
ci-clean-2,both,ci,,,,,,,1f2b14b,.ci/run in a clean clone with an empty HOME and build: 4560 s (76 min) with 51 of 51 steps passed while sign-off runs at SS and make signoff shared the machine
ir-ss-1,both,signoff,,,,,,101002,a2768ca,sign-off's power and ir checks at SS on the layout of dispatch-signoff-1: slice 0.821%/0.580% (VDD over its 0.8% share); top 0.863%/0.754%; sum 1.684%/1.334% against 3% of 0.63 V
ci-clean-3,both,ci,,,,,,,5bb0556,.ci/run in a clean clone with an empty HOME and build: 5117 s (85 min) with 51 of 51 steps passed while make signoff shared the machine; ECO stage 2002 s and top layout sign-off 1118 s set the floor; aim of 30 min missed
signoff-clean-1,top,signoff,11.1,0,2.0,,0,101002,5bb0556,make signoff SIGNOFF_ARGS=--record on a clean clone (9587 s; exit 0): slice SIGNOFF PASS (27; lock N/A in the clone); top SIGNOFF PASS (28); every project check passed; every DEF byte for byte that of dispatch-signoff-1; signoff lock PASS in the working checkout
ci-clean-4,both,ci,,,,,,,d91e264,.ci/run in a clean clone with an empty HOME and build: 4502 s (75 min) with 51 of 51 steps passed alone on the machine; top routing 1231 s and ECO stage 1375 s then top layout sign-off 1388 s set the floor; aim of 30 min missed
