run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first_synthesis_c12,45bae56,synthesis,-0.78,,,,,1893649,46489
first_placement_c12,45bae56,detailed placement,0.964,0.000,-0.540,,,2097008,53296
synthesis_c8,3005bf2,synthesis,-0.81,,,,,1796074,41208
placement_c8,5161ea8,detailed placement,1.013,0.000,-0.250,,,1965896,46698
placement_c8_unit_areas,bfd14f9,detailed placement,1.015,0.000,-0.293,,,1984129,48217
mutants_first,7f545e8,RTL (coverage and mutants),,,,,,,
