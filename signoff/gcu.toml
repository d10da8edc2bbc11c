include = "signoff/gcu.limits.toml"
name = "gcu-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/gcu/synth/gcu.v"
odb = "build/gcu/$variant/final.odb"
gds = "build/gcu/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_shift.sdc"]

# the scan ports share the command link's budget on the north edge in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock and reset are driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

# while shifting, every data port has a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 32 chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from the SM asynchronously and passes a two-flop synchronizer"
