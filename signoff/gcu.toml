include = ["signoff/gcu.limits.toml", "signoff/outline-$variant.toml", "signoff/variant-$variant.toml"]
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

# bits [127:92] of a command flit are reserved and ignored
[[allow]]
what = "unread_input"
names = ["cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved bits of the command flit, ignored by the unit"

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

# In the shift mode scan_en is timed, not held, so the capture path from rst_n to the synchronizer
# is searched there too.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "rst_n comes from the SM asynchronously and passes a two-flop synchronizer"

# power over the workload's steady state, which the bench reports as it runs
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
