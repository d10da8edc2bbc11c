# base outline: 49% utilization of the routed design at a height of 1.5 times the width
[[goal]]
figure = "die_area_um2"
max = 35300
