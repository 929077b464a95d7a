run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice-synth-1,fpk_slice,synthesis,,,,,,5381.9
slice-place-1,fpk_slice,placement,100.9,0.0,13.8,,,6116
slice-place-2,fpk_slice,placement,52.0,0.0,16.8,,,6103
slice-place-3,fpk_slice,placement,-3.4,-22.7,16.8,,,6154
slice-synth-2,fpk_slice,synthesis,,,,,,5457.0
slice-place-4,fpk_slice,placement,27.1,0.0,15.8,,,6205
slice-place-5,fpk_slice,placement,12.6,0.0,13.4,,,6207
slice-place-6,fpk_slice,placement,18.0,0.0,13.5,,,6246
slice-cts-trial,fpk_slice,clock tree (trial on a copy),30.1,0.0,13.7,,,6337
