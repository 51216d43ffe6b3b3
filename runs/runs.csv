run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
first_placement_xor_trees,07a579e+,placement,-215.4,-401041,-5.2,0,,54980,149316
first_placement_rebuilt,07a579e+,placement,-179.2,-398440,-5.2,0,,54942,149948
first_synthesis,07a579e+,synthesis,-38,,,,,48972,132486
first_placement,07a579e+,placement,-192.1,-376033,-6.0,0,,54968,149268
