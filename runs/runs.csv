run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
slice-outline-135,slice,place,65.3,0,0.3,,,3124.9,602b7ab,plan outline 135 x 74.25 um gives 44.7% utilization; width reduced
slice-outline-98,slice,place,55.6,0,0.3,,,3127.9,602b7ab,97.74 x 74.25 um gives 61.9% utilization; outline kept
slice-grid-m5,slice,place,55.6,0,0.3,,,3127.9,602b7ab,static drop estimate 0.96% with M5 straps at 5.4 um and 0.55% at 2.7 um; 2.7 um kept
slice-synth-figures,slice,place,40.8,0,-3.0,,,3134.5,602b7ab,synthesis without the longer-wire figures; 15 ps less slack; figures kept
slice-place-1,slice,place,55.6,0,0.3,9,,3127.9,602b7ab,abstract and timing views written; early sign-off PARTIAL with every judged group passing
sizing-8-4,both,synth,15.9,0,,,,3837.3,2abb4aa,8 slices 207730 cells; 4 slices 126337; NUM_SLICES kept at 8
