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
