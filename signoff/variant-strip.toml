[frozen]
start = "build/gcu/base/final.odb"
keep = ["ports", "pins", "pin_order"]
except = ["bar_*", "clk", "rst_n"]
reason = "the barrier pins, clk and rst_n sit on the east edge, which moves in with the strip"

# The exception covers these pins in pin_order too, so their order on the east edge is held to
# the base revision's by the pin comparison (make pin-compare).

# logic is not kept. The scan chains are stitched again from the strip's own placement and clock
# tree, so flops' scan inputs differ from the base revision's and each would count as a change.
# equiv proves the strip's final netlist against files.synth, the netlist that both revisions
# are built from.

# netlist, placement, clock_tree and base_layers are not kept, since repair, placement, the clock
# tree and routing are redone. outline is not kept, since the strip gives up an east band.

# Release 1.1: the power outside the register files, at the workload's window and TT, at least 20%
# under release 1.0's 35.13 mW (11.72 clock, 12.60 sequential, 10.82 combinational; signoff-s3).
[[goal]]
figure = "power_outside_register_files_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 28.1
