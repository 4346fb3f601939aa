include = "signoff/bwm_quadrant.limits.toml"
design = "designs/bwm_quadrant.json"
patience = 3

[files]
synth = "build/bwm_quadrant/synth.v"
def = "build/bwm_quadrant/final.def"
gds = "build/bwm_quadrant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bwm_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwm_quadrant.shift.sdc"]

# partition budgets, derived from the top's in the constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rb_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no partition logic depends on scan mode: its reset is a plain input on clk in both modes and its clock gates take scan_en; the port keeps the partition's scan interface equal to the top's"

# release 1.2: at least 20% below release 1.1's 117.2 mW (run R10)
[[goal]]
figure = "power_mw"
max = 93.8
