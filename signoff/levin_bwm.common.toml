[files]
synth = "build/levin_bwm/synth.v"
def = "build/levin_bwm/final.def"
gds = "build/levin_bwm/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["link_up"]
reason = "sublink status is asynchronous to clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the core reset enters a three-stage synchronizer on clk; axi_aresetn is synchronous to axi_aclk and timed on it"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "axi_aresetn"]
reason = "in shift the synchronizers are bypassed and the resets act directly on clk"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

# Feed points of a bump array on M9 (40 um a supply, 16 um pads), printed
# by scripts/bump_sources.py from the final layout's M9 straps.
[power]
sources.VDD = [["M9", 5.140, 14.000], ["M9", 5.140, 18.000], ["M9", 5.140, 22.000], ["M9", 5.140, 26.000], ["M9", 5.140, 54.000], ["M9", 5.140, 58.000], ["M9", 5.140, 62.000], ["M9", 5.140, 66.000], ["M9", 5.140, 94.000], ["M9", 5.140, 98.000], ["M9", 5.140, 102.000], ["M9", 5.140, 106.000], ["M9", 5.140, 134.000], ["M9", 5.140, 138.000], ["M9", 5.140, 142.000], ["M9", 5.140, 146.000], ["M9", 5.140, 174.000], ["M9", 5.140, 178.000], ["M9", 5.140, 182.000], ["M9", 5.140, 186.000], ["M9", 5.140, 214.000], ["M9", 5.140, 218.000], ["M9", 5.140, 222.000], ["M9", 5.140, 226.000], ["M9", 5.140, 254.000], ["M9", 5.140, 258.000], ["M9", 5.140, 262.000], ["M9", 5.140, 266.000], ["M9", 5.140, 294.000], ["M9", 5.140, 298.000], ["M9", 5.140, 302.000], ["M9", 5.140, 306.000], ["M9", 5.140, 334.000], ["M9", 5.140, 338.000], ["M9", 5.140, 342.000], ["M9", 5.140, 346.000], ["M9", 5.140, 374.000], ["M9", 5.140, 378.000], ["M9", 5.140, 382.000], ["M9", 5.140, 386.000], ["M9", 5.140, 414.000], ["M9", 5.140, 418.000], ["M9", 5.140, 422.000], ["M9", 5.140, 426.000], ["M9", 5.140, 454.000], ["M9", 5.140, 458.000], ["M9", 5.140, 462.000], ["M9", 5.140, 466.000], ["M9", 5.140, 494.000], ["M9", 5.140, 498.000], ["M9", 5.140, 502.000], ["M9", 45.140, 14.000], ["M9", 45.140, 18.000], ["M9", 45.140, 22.000], ["M9", 45.140, 26.000], ["M9", 45.140, 54.000], ["M9", 45.140, 58.000], ["M9", 45.140, 62.000], ["M9", 45.140, 66.000], ["M9", 45.140, 94.000], ["M9", 45.140, 98.000], ["M9", 45.140, 102.000], ["M9", 45.140, 106.000], ["M9", 45.140, 134.000], ["M9", 45.140, 138.000], ["M9", 45.140, 142.000], ["M9", 45.140, 146.000], ["M9", 45.140, 174.000], ["M9", 45.140, 178.000], ["M9", 45.140, 182.000], ["M9", 45.140, 186.000], ["M9", 45.140, 214.000], ["M9", 45.140, 218.000], ["M9", 45.140, 222.000], ["M9", 45.140, 226.000], ["M9", 45.140, 254.000], ["M9", 45.140, 258.000], ["M9", 45.140, 262.000], ["M9", 45.140, 266.000], ["M9", 45.140, 294.000], ["M9", 45.140, 298.000], ["M9", 45.140, 302.000], ["M9", 45.140, 306.000], ["M9", 45.140, 334.000], ["M9", 45.140, 338.000], ["M9", 45.140, 342.000], ["M9", 45.140, 346.000], ["M9", 45.140, 374.000], ["M9", 45.140, 378.000], ["M9", 45.140, 382.000], ["M9", 45.140, 386.000], ["M9", 45.140, 414.000], ["M9", 45.140, 418.000], ["M9", 45.140, 422.000], ["M9", 45.140, 426.000], ["M9", 45.140, 454.000], ["M9", 45.140, 458.000], ["M9", 45.140, 462.000], ["M9", 45.140, 466.000], ["M9", 45.140, 494.000], ["M9", 45.140, 498.000], ["M9", 45.140, 502.000], ["M9", 85.140, 14.000], ["M9", 85.140, 18.000], ["M9", 85.140, 22.000], ["M9", 85.140, 26.000], ["M9", 85.140, 54.000], ["M9", 85.140, 58.000], ["M9", 85.140, 62.000], ["M9", 85.140, 66.000], ["M9", 85.140, 94.000], ["M9", 85.140, 98.000], ["M9", 85.140, 102.000], ["M9", 85.140, 106.000], ["M9", 85.140, 134.000], ["M9", 85.140, 138.000], ["M9", 85.140, 142.000], ["M9", 85.140, 146.000], ["M9", 85.140, 174.000], ["M9", 85.140, 178.000], ["M9", 85.140, 182.000], ["M9", 85.140, 186.000], ["M9", 85.140, 214.000], ["M9", 85.140, 218.000], ["M9", 85.140, 222.000], ["M9", 85.140, 226.000], ["M9", 85.140, 254.000], ["M9", 85.140, 258.000], ["M9", 85.140, 262.000], ["M9", 85.140, 266.000], ["M9", 85.140, 294.000], ["M9", 85.140, 298.000], ["M9", 85.140, 302.000], ["M9", 85.140, 306.000], ["M9", 85.140, 334.000], ["M9", 85.140, 338.000], ["M9", 85.140, 342.000], ["M9", 85.140, 346.000], ["M9", 85.140, 374.000], ["M9", 85.140, 378.000], ["M9", 85.140, 382.000], ["M9", 85.140, 386.000], ["M9", 85.140, 414.000], ["M9", 85.140, 418.000], ["M9", 85.140, 422.000], ["M9", 85.140, 426.000], ["M9", 85.140, 454.000], ["M9", 85.140, 458.000], ["M9", 85.140, 462.000], ["M9", 85.140, 466.000], ["M9", 85.140, 494.000], ["M9", 85.140, 498.000], ["M9", 85.140, 502.000], ["M9", 125.140, 14.000], ["M9", 125.140, 18.000], ["M9", 125.140, 22.000], ["M9", 125.140, 26.000], ["M9", 125.140, 54.000], ["M9", 125.140, 58.000], ["M9", 125.140, 62.000], ["M9", 125.140, 66.000], ["M9", 125.140, 94.000], ["M9", 125.140, 98.000], ["M9", 125.140, 102.000], ["M9", 125.140, 106.000], ["M9", 125.140, 134.000], ["M9", 125.140, 138.000], ["M9", 125.140, 142.000], ["M9", 125.140, 146.000], ["M9", 125.140, 174.000], ["M9", 125.140, 178.000], ["M9", 125.140, 182.000], ["M9", 125.140, 186.000], ["M9", 125.140, 214.000], ["M9", 125.140, 218.000], ["M9", 125.140, 222.000], ["M9", 125.140, 226.000], ["M9", 125.140, 254.000], ["M9", 125.140, 258.000], ["M9", 125.140, 262.000], ["M9", 125.140, 266.000], ["M9", 125.140, 294.000], ["M9", 125.140, 298.000], ["M9", 125.140, 302.000], ["M9", 125.140, 306.000], ["M9", 125.140, 334.000], ["M9", 125.140, 338.000], ["M9", 125.140, 342.000], ["M9", 125.140, 346.000], ["M9", 125.140, 374.000], ["M9", 125.140, 378.000], ["M9", 125.140, 382.000], ["M9", 125.140, 386.000], ["M9", 125.140, 414.000], ["M9", 125.140, 418.000], ["M9", 125.140, 422.000], ["M9", 125.140, 426.000], ["M9", 125.140, 454.000], ["M9", 125.140, 458.000], ["M9", 125.140, 462.000], ["M9", 125.140, 466.000], ["M9", 125.140, 494.000], ["M9", 125.140, 498.000], ["M9", 125.140, 502.000], ["M9", 165.140, 14.000], ["M9", 165.140, 18.000], ["M9", 165.140, 22.000], ["M9", 165.140, 26.000], ["M9", 165.140, 54.000], ["M9", 165.140, 58.000], ["M9", 165.140, 62.000], ["M9", 165.140, 66.000], ["M9", 165.140, 94.000], ["M9", 165.140, 98.000], ["M9", 165.140, 102.000], ["M9", 165.140, 106.000], ["M9", 165.140, 134.000], ["M9", 165.140, 138.000], ["M9", 165.140, 142.000], ["M9", 165.140, 146.000], ["M9", 165.140, 174.000], ["M9", 165.140, 178.000], ["M9", 165.140, 182.000], ["M9", 165.140, 186.000], ["M9", 165.140, 214.000], ["M9", 165.140, 218.000], ["M9", 165.140, 222.000], ["M9", 165.140, 226.000], ["M9", 165.140, 254.000], ["M9", 165.140, 258.000], ["M9", 165.140, 262.000], ["M9", 165.140, 266.000], ["M9", 165.140, 294.000], ["M9", 165.140, 298.000], ["M9", 165.140, 302.000], ["M9", 165.140, 306.000], ["M9", 165.140, 334.000], ["M9", 165.140, 338.000], ["M9", 165.140, 342.000], ["M9", 165.140, 346.000], ["M9", 165.140, 374.000], ["M9", 165.140, 378.000], ["M9", 165.140, 382.000], ["M9", 165.140, 386.000], ["M9", 165.140, 414.000], ["M9", 165.140, 418.000], ["M9", 165.140, 422.000], ["M9", 165.140, 426.000], ["M9", 165.140, 454.000], ["M9", 165.140, 458.000], ["M9", 165.140, 462.000], ["M9", 165.140, 466.000], ["M9", 165.140, 494.000], ["M9", 165.140, 498.000], ["M9", 165.140, 502.000], ["M9", 205.140, 14.000], ["M9", 205.140, 18.000], ["M9", 205.140, 22.000], ["M9", 205.140, 26.000], ["M9", 205.140, 54.000], ["M9", 205.140, 58.000], ["M9", 205.140, 62.000], ["M9", 205.140, 66.000], ["M9", 205.140, 94.000], ["M9", 205.140, 98.000], ["M9", 205.140, 102.000], ["M9", 205.140, 106.000], ["M9", 205.140, 134.000], ["M9", 205.140, 138.000], ["M9", 205.140, 142.000], ["M9", 205.140, 146.000], ["M9", 205.140, 174.000], ["M9", 205.140, 178.000], ["M9", 205.140, 182.000], ["M9", 205.140, 186.000], ["M9", 205.140, 214.000], ["M9", 205.140, 218.000], ["M9", 205.140, 222.000], ["M9", 205.140, 226.000], ["M9", 205.140, 254.000], ["M9", 205.140, 258.000], ["M9", 205.140, 262.000], ["M9", 205.140, 266.000], ["M9", 205.140, 294.000], ["M9", 205.140, 298.000], ["M9", 205.140, 302.000], ["M9", 205.140, 306.000], ["M9", 205.140, 334.000], ["M9", 205.140, 338.000], ["M9", 205.140, 342.000], ["M9", 205.140, 346.000], ["M9", 205.140, 374.000], ["M9", 205.140, 378.000], ["M9", 205.140, 382.000], ["M9", 205.140, 386.000], ["M9", 205.140, 414.000], ["M9", 205.140, 418.000], ["M9", 205.140, 422.000], ["M9", 205.140, 426.000], ["M9", 205.140, 454.000], ["M9", 205.140, 458.000], ["M9", 205.140, 462.000], ["M9", 205.140, 466.000], ["M9", 205.140, 494.000], ["M9", 205.140, 498.000], ["M9", 205.140, 502.000]]
sources.VSS = [["M9", 22.540, 34.000], ["M9", 22.540, 38.000], ["M9", 22.540, 42.000], ["M9", 22.540, 46.000], ["M9", 22.540, 74.000], ["M9", 22.540, 78.000], ["M9", 22.540, 82.000], ["M9", 22.540, 86.000], ["M9", 22.540, 114.000], ["M9", 22.540, 118.000], ["M9", 22.540, 122.000], ["M9", 22.540, 126.000], ["M9", 22.540, 154.000], ["M9", 22.540, 158.000], ["M9", 22.540, 162.000], ["M9", 22.540, 166.000], ["M9", 22.540, 194.000], ["M9", 22.540, 198.000], ["M9", 22.540, 202.000], ["M9", 22.540, 206.000], ["M9", 22.540, 234.000], ["M9", 22.540, 238.000], ["M9", 22.540, 242.000], ["M9", 22.540, 246.000], ["M9", 22.540, 274.000], ["M9", 22.540, 278.000], ["M9", 22.540, 282.000], ["M9", 22.540, 286.000], ["M9", 22.540, 314.000], ["M9", 22.540, 318.000], ["M9", 22.540, 322.000], ["M9", 22.540, 326.000], ["M9", 22.540, 354.000], ["M9", 22.540, 358.000], ["M9", 22.540, 362.000], ["M9", 22.540, 366.000], ["M9", 22.540, 394.000], ["M9", 22.540, 398.000], ["M9", 22.540, 402.000], ["M9", 22.540, 406.000], ["M9", 22.540, 434.000], ["M9", 22.540, 438.000], ["M9", 22.540, 442.000], ["M9", 22.540, 446.000], ["M9", 22.540, 474.000], ["M9", 22.540, 478.000], ["M9", 22.540, 482.000], ["M9", 22.540, 486.000], ["M9", 62.540, 34.000], ["M9", 62.540, 38.000], ["M9", 62.540, 42.000], ["M9", 62.540, 46.000], ["M9", 62.540, 74.000], ["M9", 62.540, 78.000], ["M9", 62.540, 82.000], ["M9", 62.540, 86.000], ["M9", 62.540, 114.000], ["M9", 62.540, 118.000], ["M9", 62.540, 122.000], ["M9", 62.540, 126.000], ["M9", 62.540, 154.000], ["M9", 62.540, 158.000], ["M9", 62.540, 162.000], ["M9", 62.540, 166.000], ["M9", 62.540, 194.000], ["M9", 62.540, 198.000], ["M9", 62.540, 202.000], ["M9", 62.540, 206.000], ["M9", 62.540, 234.000], ["M9", 62.540, 238.000], ["M9", 62.540, 242.000], ["M9", 62.540, 246.000], ["M9", 62.540, 274.000], ["M9", 62.540, 278.000], ["M9", 62.540, 282.000], ["M9", 62.540, 286.000], ["M9", 62.540, 314.000], ["M9", 62.540, 318.000], ["M9", 62.540, 322.000], ["M9", 62.540, 326.000], ["M9", 62.540, 354.000], ["M9", 62.540, 358.000], ["M9", 62.540, 362.000], ["M9", 62.540, 366.000], ["M9", 62.540, 394.000], ["M9", 62.540, 398.000], ["M9", 62.540, 402.000], ["M9", 62.540, 406.000], ["M9", 62.540, 434.000], ["M9", 62.540, 438.000], ["M9", 62.540, 442.000], ["M9", 62.540, 446.000], ["M9", 62.540, 474.000], ["M9", 62.540, 478.000], ["M9", 62.540, 482.000], ["M9", 62.540, 486.000], ["M9", 102.540, 34.000], ["M9", 102.540, 38.000], ["M9", 102.540, 42.000], ["M9", 102.540, 46.000], ["M9", 102.540, 74.000], ["M9", 102.540, 78.000], ["M9", 102.540, 82.000], ["M9", 102.540, 86.000], ["M9", 102.540, 114.000], ["M9", 102.540, 118.000], ["M9", 102.540, 122.000], ["M9", 102.540, 126.000], ["M9", 102.540, 154.000], ["M9", 102.540, 158.000], ["M9", 102.540, 162.000], ["M9", 102.540, 166.000], ["M9", 102.540, 194.000], ["M9", 102.540, 198.000], ["M9", 102.540, 202.000], ["M9", 102.540, 206.000], ["M9", 102.540, 234.000], ["M9", 102.540, 238.000], ["M9", 102.540, 242.000], ["M9", 102.540, 246.000], ["M9", 102.540, 274.000], ["M9", 102.540, 278.000], ["M9", 102.540, 282.000], ["M9", 102.540, 286.000], ["M9", 102.540, 314.000], ["M9", 102.540, 318.000], ["M9", 102.540, 322.000], ["M9", 102.540, 326.000], ["M9", 102.540, 354.000], ["M9", 102.540, 358.000], ["M9", 102.540, 362.000], ["M9", 102.540, 366.000], ["M9", 102.540, 394.000], ["M9", 102.540, 398.000], ["M9", 102.540, 402.000], ["M9", 102.540, 406.000], ["M9", 102.540, 434.000], ["M9", 102.540, 438.000], ["M9", 102.540, 442.000], ["M9", 102.540, 446.000], ["M9", 102.540, 474.000], ["M9", 102.540, 478.000], ["M9", 102.540, 482.000], ["M9", 102.540, 486.000], ["M9", 142.540, 34.000], ["M9", 142.540, 38.000], ["M9", 142.540, 42.000], ["M9", 142.540, 46.000], ["M9", 142.540, 74.000], ["M9", 142.540, 78.000], ["M9", 142.540, 82.000], ["M9", 142.540, 86.000], ["M9", 142.540, 114.000], ["M9", 142.540, 118.000], ["M9", 142.540, 122.000], ["M9", 142.540, 126.000], ["M9", 142.540, 154.000], ["M9", 142.540, 158.000], ["M9", 142.540, 162.000], ["M9", 142.540, 166.000], ["M9", 142.540, 194.000], ["M9", 142.540, 198.000], ["M9", 142.540, 202.000], ["M9", 142.540, 206.000], ["M9", 142.540, 234.000], ["M9", 142.540, 238.000], ["M9", 142.540, 242.000], ["M9", 142.540, 246.000], ["M9", 142.540, 274.000], ["M9", 142.540, 278.000], ["M9", 142.540, 282.000], ["M9", 142.540, 286.000], ["M9", 142.540, 314.000], ["M9", 142.540, 318.000], ["M9", 142.540, 322.000], ["M9", 142.540, 326.000], ["M9", 142.540, 354.000], ["M9", 142.540, 358.000], ["M9", 142.540, 362.000], ["M9", 142.540, 366.000], ["M9", 142.540, 394.000], ["M9", 142.540, 398.000], ["M9", 142.540, 402.000], ["M9", 142.540, 406.000], ["M9", 142.540, 434.000], ["M9", 142.540, 438.000], ["M9", 142.540, 442.000], ["M9", 142.540, 446.000], ["M9", 142.540, 474.000], ["M9", 142.540, 478.000], ["M9", 142.540, 482.000], ["M9", 142.540, 486.000], ["M9", 182.540, 34.000], ["M9", 182.540, 38.000], ["M9", 182.540, 42.000], ["M9", 182.540, 46.000], ["M9", 182.540, 74.000], ["M9", 182.540, 78.000], ["M9", 182.540, 82.000], ["M9", 182.540, 86.000], ["M9", 182.540, 114.000], ["M9", 182.540, 118.000], ["M9", 182.540, 122.000], ["M9", 182.540, 126.000], ["M9", 182.540, 154.000], ["M9", 182.540, 158.000], ["M9", 182.540, 162.000], ["M9", 182.540, 166.000], ["M9", 182.540, 194.000], ["M9", 182.540, 198.000], ["M9", 182.540, 202.000], ["M9", 182.540, 206.000], ["M9", 182.540, 234.000], ["M9", 182.540, 238.000], ["M9", 182.540, 242.000], ["M9", 182.540, 246.000], ["M9", 182.540, 274.000], ["M9", 182.540, 278.000], ["M9", 182.540, 282.000], ["M9", 182.540, 286.000], ["M9", 182.540, 314.000], ["M9", 182.540, 318.000], ["M9", 182.540, 322.000], ["M9", 182.540, 326.000], ["M9", 182.540, 354.000], ["M9", 182.540, 358.000], ["M9", 182.540, 362.000], ["M9", 182.540, 366.000], ["M9", 182.540, 394.000], ["M9", 182.540, 398.000], ["M9", 182.540, 402.000], ["M9", 182.540, 406.000], ["M9", 182.540, 434.000], ["M9", 182.540, 438.000], ["M9", 182.540, 442.000], ["M9", 182.540, 446.000], ["M9", 182.540, 474.000], ["M9", 182.540, 478.000], ["M9", 182.540, 482.000], ["M9", 182.540, 486.000]]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]",
    "s_axi_arprot[2]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "AXI4-Lite inputs that the register map does not use: every access is a whole aligned word, so the two low address bits and the write strobes are ignored, and no register depends on the protection type (Interface, AXI4-Lite registers)"

# release 1.2 at either grade, since the chip's thermal budget stays: at
# least 20% below release 1.1's 498.4 mW (run R10)
[[goal]]
figure = "power_mw"
max = 398.7
