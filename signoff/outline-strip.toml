# strip outline: the base height, with the east band given up for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 32100
