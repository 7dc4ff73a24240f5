# Epsomite-MEE, outline after the north strip is ceded

include = "signoff/mee_short.limits.toml"
design = "design.json"
# The netlist is some four times the plan's 50,000 cells (signoff/pending, size), so every tool's time-out is
# stretched by as much
patience = 4

[files]
synth = "build/mee/results/asap7/mee/base/1_2_yosys.v"
odb = "build/mee/results/asap7/mee/short/6_final.odb"
gds = "build/mee/results/asap7/mee/short/6_final.gds"

# The shortened outline holds the base's netlist after scan stitching. Only sizes, buffers and the like may differ.
[frozen]
start = "build/mee/results/asap7/mee/base/3_scan.v"
keep = ["ports", "logic"]
reason = "the north strip is ceded after the base layout, and the netlist with its scan chains is kept"

# Port bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]", "noc_bresp[0]", "noc_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["d2d_araddr[0]", "d2d_araddr[1]", "d2d_araddr[2]", "d2d_araddr[3]", "d2d_awaddr[0]", "d2d_awaddr[1]",
  "d2d_awaddr[2]", "d2d_awaddr[3]", "d2d_arburst", "d2d_awburst", "d2d_arsize", "d2d_awsize", "d2d_arlen[3]",
  "d2d_arlen[4]", "d2d_arlen[5]", "d2d_arlen[6]", "d2d_arlen[7]", "d2d_awlen[3]", "d2d_awlen[4]", "d2d_awlen[5]",
  "d2d_awlen[6]", "d2d_awlen[7]", "d2d_wstrb"]
reason = "the adapter moves whole 16-byte beats in INCR bursts of at most 8 beats, so the low address bits, size, burst type, high length bits and write strobes are fixed"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "the registers are 32-bit words, so the low two address bits are not decoded"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mee_func.sdc", "constraints/mee_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_shift.sdc"]

# Macro models, since the kit ships none that match these pins
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Supply feed points on the M9 straps, a 40 um grid that stands in for the bumps (make power-sources FLOW_VARIANT=short)
[power]
sources.VDD = [["M9", 16.960, 22.160], ["M9", 60.160, 22.160], ["M9", 103.360, 22.160], ["M9", 146.560, 22.160], ["M9", 189.760, 22.160], ["M9", 211.360, 22.160], ["M9", 254.560, 22.160], ["M9", 297.760, 22.160], ["M9", 340.960, 22.160], ["M9", 16.960, 62.160], ["M9", 60.160, 62.160], ["M9", 103.360, 62.160], ["M9", 146.560, 62.160], ["M9", 189.760, 62.160], ["M9", 211.360, 62.160], ["M9", 254.560, 62.160], ["M9", 297.760, 62.160], ["M9", 340.960, 62.160], ["M9", 16.960, 102.160], ["M9", 60.160, 102.160], ["M9", 103.360, 102.160], ["M9", 146.560, 102.160], ["M9", 189.760, 102.160], ["M9", 211.360, 102.160], ["M9", 254.560, 102.160], ["M9", 297.760, 102.160], ["M9", 340.960, 102.160], ["M9", 16.960, 142.160], ["M9", 60.160, 142.160], ["M9", 103.360, 142.160], ["M9", 146.560, 142.160], ["M9", 189.760, 142.160], ["M9", 211.360, 142.160], ["M9", 254.560, 142.160], ["M9", 297.760, 142.160], ["M9", 340.960, 142.160]]
sources.VSS = [["M9", 27.760, 22.160], ["M9", 70.960, 22.160], ["M9", 92.560, 22.160], ["M9", 135.760, 22.160], ["M9", 178.960, 22.160], ["M9", 222.160, 22.160], ["M9", 265.360, 22.160], ["M9", 308.560, 22.160], ["M9", 351.760, 22.160], ["M9", 27.760, 62.160], ["M9", 70.960, 62.160], ["M9", 92.560, 62.160], ["M9", 135.760, 62.160], ["M9", 178.960, 62.160], ["M9", 222.160, 62.160], ["M9", 265.360, 62.160], ["M9", 308.560, 62.160], ["M9", 351.760, 62.160], ["M9", 27.760, 102.160], ["M9", 70.960, 102.160], ["M9", 92.560, 102.160], ["M9", 135.760, 102.160], ["M9", 178.960, 102.160], ["M9", 222.160, 102.160], ["M9", 265.360, 102.160], ["M9", 308.560, 102.160], ["M9", 351.760, 102.160], ["M9", 27.760, 142.160], ["M9", 70.960, 142.160], ["M9", 92.560, 142.160], ["M9", 135.760, 142.160], ["M9", 178.960, 142.160], ["M9", 222.160, 142.160], ["M9", 265.360, 142.160], ["M9", 308.560, 142.160], ["M9", 351.760, 142.160]]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"
