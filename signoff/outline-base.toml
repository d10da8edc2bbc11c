# base outline: 146.124 um by 217.890 um (31,839 um2), 49% utilization of the routed design
[[goal]]
figure = "die_area_um2"
min = 31800
max = 31900
