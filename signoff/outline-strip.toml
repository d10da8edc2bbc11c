# strip outline: the base height, 132.678 um wide (28,909 um2), 54% utilization of the routed design
[[goal]]
figure = "die_area_um2"
min = 28870
max = 28950
