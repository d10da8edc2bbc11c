# The base revision is the start that the strip is frozen against, so it has no [frozen] table.

# Release 1.1: the power outside the register files, at the workload's window and TT, at least 20%
# under release 1.0's 36.11 mW (12.64 clock, 12.58 sequential, 10.88 combinational; signoff-7).
[[goal]]
figure = "power_outside_register_files_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 28.9
