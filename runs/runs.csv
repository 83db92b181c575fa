run,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_um2,cells,slvt_pct,record
1,6,place,11.4,0.0,-,-,-,17142.9,119153,0.0,01_first_placement.rst
2,6,cts,-12.9,-88.2,-166.5,-,-,18379.4,130482,10.2,02_sram_clock.rst
3,6,cts,15.9,0.0,10.0,-,-,17623.6,122192,0.0,02_sram_clock.rst
4,6,route,34.5,0.0,9.9,-,24,17783.5,124089,11.5,03_bank_spacing.rst
5,3,place,-9.7,-30.4,-,-,-,12654.9,85972,0.0,01_first_placement.rst
6,3,cts,8.3,0.0,10.0,-,-,12969.9,88188,0.0,01_first_placement.rst
7,3,route,10.4,0.0,10.3,21,0,13112.8,90052,0.0,03_bank_spacing.rst
8,3,final,11.8,0.0,9.8,-,-,13112.8,90052,0.0,
9,3,route,11.8,0.0,10.7,1,0,12925.0,88052,0.0,
9,3,final,16.9,0.0,9.6,-,-,12925.0,88052,0.0,05_first_signoff.rst
10,3,eco,16.9,0.0,9.6,-,0,12925.0,88052,0.0,eco_first.rst
11,3,route,13.6,0.0,10.4,4,0,12939.2,88213,0.0,
11,3,final,21.1,0.0,9.1,-,-,12939.2,88213,0.0,04_power_grid.rst
12,3,route,11.5,0.0,10.2,6,0,12914.6,88157,0.0,
12,3,final,14.4,0.0,9.5,-,-,12914.6,88157,0.0,04_power_grid.rst
13,3,route,12.1,0.0,10.3,3,0,12867.4,87751,0.0,
13,3,final,15.8,0.0,10.0,-,-,12867.4,87751,0.0,06_signoff.rst
14,3,eco,15.8,0.0,10.0,-,0,12867.4,87751,0.0,07_eco.rst
15,3,final,23.4,0.0,8.0,-,-,12912.9,87823,0.0,09_clock_and_scan.rst
16,3,final,21.6,0.0,10.5,-,-,12734.0,85615,0.0,09_clock_and_scan.rst
17,3,route,10.9,0.0,10.7,8,0,12734.0,85615,0.0,
17,3,final,21.6,0.0,10.5,-,-,12734.0,85615,0.0,09_clock_and_scan.rst
18,3,eco,21.6,0.0,10.5,-,0,12734.0,85615,0.0,09_clock_and_scan.rst
19,3,route,10.4,0.0,12.0,0,0,13625.5,93082,0.0,
19,3,final,14.0,0.0,12.0,-,-,13625.5,93082,0.0,11_speed_grade.rst
20,3,eco,3.9,0.0,12.0,-,0,13625.5,93082,0.0,13_grade_eco.rst
21,3,route,12.8,0.0,10.5,1,0,12858.4,86759,0.0,
21,3,final,12.3,0.0,9.6,-,-,12858.4,86759,0.0,15_spares.rst
22,3,metal,17.3,0.0,9.0,-,0,12858.4,86759,0.0,15_spares.rst
23,3,metal,17.3,0.0,9.0,-,0,12858.4,86759,0.0,16_metal_trim.rst
24,3,route,17.9,0.0,11.1,2,0,13304.2,90715,0.0,
24,3,final,19.3,0.0,11.0,-,-,13304.2,90715,0.0,18_dense.rst
25,3,route,15.0,0.0,11.2,2,0,12940.3,87230,0.0,
25,3,final,18.4,0.0,11.3,-,-,12940.3,87230,0.0,20_mend.rst
26,3,eco,18.4,0.0,11.3,-,0,12940.3,87230,0.0,20_mend.rst
27,3,route,9.6,0.0,10.6,0,0,13563.5,92277,0.0,
27,3,final,8.5,0.0,10.3,-,-,13563.5,92277,0.0,20_mend.rst
28,3,eco,9.0,0.0,10.3,-,0,13563.5,92277,0.0,20_mend.rst
29,3,route,12.9,0.0,11.1,1,0,13084.7,88788,0.0,
29,3,final,18.3,0.0,9.1,-,-,13084.7,88788,0.0,20_mend.rst
30,3,metal,24.8,0.0,9.0,-,0,13084.7,88788,0.0,20_mend.rst
31,3,route,11.1,0.0,11.2,8,0,13058.2,87894,0.0,
31,3,final,13.8,0.0,10.9,-,-,13058.2,87894,0.0,20_mend.rst
