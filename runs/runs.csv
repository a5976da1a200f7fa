run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lanes-count,before 4f9a690,synthesis,+3,0,,,,3700,lanes and update alone at eight lanes; four lanes +7 ps at 2590 um2
place-1,4f9a690,placement,-34.9,-286.5,,,,,b select from tag stage 5 and sym_ready into the solve counter
place-2,1c6b9b7,placement,-215.0,-272.7,,,,,b select moved to M2 with its 2048 flops spread over the lanes
place-3,fe70dcc,placement,-3.5,-3.5,,,,10050,b select split over M2 and R; one endpoint left
place-4,61c6d54,placement,0.0,0.0,,,,10052,clean make ci; reset registered once more
