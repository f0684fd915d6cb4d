include = "signoff/askim_rre.limits.toml"
design = "design.json"

# At about 80,000 cells the timing audit at SS ran past the hour that a tool is given.
patience = 3

# The flow's build folder; a run on another build gives -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/askim_rre.v"
def = "$flow/final/askim_rre.def"
gds = "$flow/final/askim_rre.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Static IR drop: each rail is fed at a flip-chip bump pattern of about 50 um pitch, a
# 16 um bump over the centre pair of M9 straps of every bank channel, VSS rows halfway
# between the VDD rows. Each bump is its points along the one strap under it. The points
# follow the floorplan and are written by make ir.
[power]
sources.VDD = [["M9", 29.170, 6.660], ["M9", 29.170, 10.660], ["M9", 29.170, 14.660], ["M9", 29.170, 18.660], ["M9", 29.170, 22.660], ["M9", 86.410, 6.660], ["M9", 86.410, 10.660], ["M9", 86.410, 14.660], ["M9", 86.410, 18.660], ["M9", 86.410, 22.660], ["M9", 143.650, 6.660], ["M9", 143.650, 10.660], ["M9", 143.650, 14.660], ["M9", 143.650, 18.660], ["M9", 143.650, 22.660], ["M9", 200.890, 6.660], ["M9", 200.890, 10.660], ["M9", 200.890, 14.660], ["M9", 200.890, 18.660], ["M9", 200.890, 22.660], ["M9", 258.130, 6.660], ["M9", 258.130, 10.660], ["M9", 258.130, 14.660], ["M9", 258.130, 18.660], ["M9", 258.130, 22.660], ["M9", 315.370, 6.660], ["M9", 315.370, 10.660], ["M9", 315.370, 14.660], ["M9", 315.370, 18.660], ["M9", 315.370, 22.660], ["M9", 29.170, 56.660], ["M9", 29.170, 60.660], ["M9", 29.170, 64.660], ["M9", 29.170, 68.660], ["M9", 29.170, 72.660], ["M9", 86.410, 56.660], ["M9", 86.410, 60.660], ["M9", 86.410, 64.660], ["M9", 86.410, 68.660], ["M9", 86.410, 72.660], ["M9", 143.650, 56.660], ["M9", 143.650, 60.660], ["M9", 143.650, 64.660], ["M9", 143.650, 68.660], ["M9", 143.650, 72.660], ["M9", 200.890, 56.660], ["M9", 200.890, 60.660], ["M9", 200.890, 64.660], ["M9", 200.890, 68.660], ["M9", 200.890, 72.660], ["M9", 258.130, 56.660], ["M9", 258.130, 60.660], ["M9", 258.130, 64.660], ["M9", 258.130, 68.660], ["M9", 258.130, 72.660], ["M9", 315.370, 56.660], ["M9", 315.370, 60.660], ["M9", 315.370, 64.660], ["M9", 315.370, 68.660], ["M9", 315.370, 72.660], ["M9", 29.170, 106.660], ["M9", 29.170, 110.660], ["M9", 29.170, 114.660], ["M9", 29.170, 118.660], ["M9", 29.170, 122.660], ["M9", 86.410, 106.660], ["M9", 86.410, 110.660], ["M9", 86.410, 114.660], ["M9", 86.410, 118.660], ["M9", 86.410, 122.660], ["M9", 143.650, 106.660], ["M9", 143.650, 110.660], ["M9", 143.650, 114.660], ["M9", 143.650, 118.660], ["M9", 143.650, 122.660], ["M9", 200.890, 106.660], ["M9", 200.890, 110.660], ["M9", 200.890, 114.660], ["M9", 200.890, 118.660], ["M9", 200.890, 122.660], ["M9", 258.130, 106.660], ["M9", 258.130, 110.660], ["M9", 258.130, 114.660], ["M9", 258.130, 118.660], ["M9", 258.130, 122.660], ["M9", 315.370, 106.660], ["M9", 315.370, 110.660], ["M9", 315.370, 114.660], ["M9", 315.370, 118.660], ["M9", 315.370, 122.660], ["M9", 29.170, 156.660], ["M9", 29.170, 160.660], ["M9", 29.170, 164.660], ["M9", 29.170, 168.660], ["M9", 29.170, 171.720], ["M9", 86.410, 156.660], ["M9", 86.410, 160.660], ["M9", 86.410, 164.660], ["M9", 86.410, 168.660], ["M9", 86.410, 171.720], ["M9", 143.650, 156.660], ["M9", 143.650, 160.660], ["M9", 143.650, 164.660], ["M9", 143.650, 168.660], ["M9", 143.650, 171.720], ["M9", 200.890, 156.660], ["M9", 200.890, 160.660], ["M9", 200.890, 164.660], ["M9", 200.890, 168.660], ["M9", 200.890, 171.720], ["M9", 258.130, 156.660], ["M9", 258.130, 160.660], ["M9", 258.130, 164.660], ["M9", 258.130, 168.660], ["M9", 258.130, 171.720], ["M9", 315.370, 156.660], ["M9", 315.370, 160.660], ["M9", 315.370, 164.660], ["M9", 315.370, 168.660], ["M9", 315.370, 171.720]]
sources.VSS = [["M9", 32.370, 31.660], ["M9", 32.370, 35.660], ["M9", 32.370, 39.660], ["M9", 32.370, 43.660], ["M9", 32.370, 47.660], ["M9", 89.610, 31.660], ["M9", 89.610, 35.660], ["M9", 89.610, 39.660], ["M9", 89.610, 43.660], ["M9", 89.610, 47.660], ["M9", 146.850, 31.660], ["M9", 146.850, 35.660], ["M9", 146.850, 39.660], ["M9", 146.850, 43.660], ["M9", 146.850, 47.660], ["M9", 204.090, 31.660], ["M9", 204.090, 35.660], ["M9", 204.090, 39.660], ["M9", 204.090, 43.660], ["M9", 204.090, 47.660], ["M9", 261.330, 31.660], ["M9", 261.330, 35.660], ["M9", 261.330, 39.660], ["M9", 261.330, 43.660], ["M9", 261.330, 47.660], ["M9", 318.570, 31.660], ["M9", 318.570, 35.660], ["M9", 318.570, 39.660], ["M9", 318.570, 43.660], ["M9", 318.570, 47.660], ["M9", 32.370, 81.660], ["M9", 32.370, 85.660], ["M9", 32.370, 89.660], ["M9", 32.370, 93.660], ["M9", 32.370, 97.660], ["M9", 89.610, 81.660], ["M9", 89.610, 85.660], ["M9", 89.610, 89.660], ["M9", 89.610, 93.660], ["M9", 89.610, 97.660], ["M9", 146.850, 81.660], ["M9", 146.850, 85.660], ["M9", 146.850, 89.660], ["M9", 146.850, 93.660], ["M9", 146.850, 97.660], ["M9", 204.090, 81.660], ["M9", 204.090, 85.660], ["M9", 204.090, 89.660], ["M9", 204.090, 93.660], ["M9", 204.090, 97.660], ["M9", 261.330, 81.660], ["M9", 261.330, 85.660], ["M9", 261.330, 89.660], ["M9", 261.330, 93.660], ["M9", 261.330, 97.660], ["M9", 318.570, 81.660], ["M9", 318.570, 85.660], ["M9", 318.570, 89.660], ["M9", 318.570, 93.660], ["M9", 318.570, 97.660], ["M9", 32.370, 131.660], ["M9", 32.370, 135.660], ["M9", 32.370, 139.660], ["M9", 32.370, 143.660], ["M9", 32.370, 147.660], ["M9", 89.610, 131.660], ["M9", 89.610, 135.660], ["M9", 89.610, 139.660], ["M9", 89.610, 143.660], ["M9", 89.610, 147.660], ["M9", 146.850, 131.660], ["M9", 146.850, 135.660], ["M9", 146.850, 139.660], ["M9", 146.850, 143.660], ["M9", 146.850, 147.660], ["M9", 204.090, 131.660], ["M9", 204.090, 135.660], ["M9", 204.090, 139.660], ["M9", 204.090, 143.660], ["M9", 204.090, 147.660], ["M9", 261.330, 131.660], ["M9", 261.330, 135.660], ["M9", 261.330, 139.660], ["M9", 261.330, 143.660], ["M9", 261.330, 147.660], ["M9", 318.570, 131.660], ["M9", 318.570, 135.660], ["M9", 318.570, 139.660], ["M9", 318.570, 143.660], ["M9", 318.570, 147.660]]

# Scan is stitched after placement. The RTL declares its ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# rst_n is asserted asynchronously and released through a two-flop synchroniser in each
# reset domain of the block (the core and the host port).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset input, asserted asynchronously and released through rre_reset_sync"

# The host-write port carries offset and slot in TUSER bits 10 to 0; its tlast and upper
# TUSER bits are ignored, as the interface specification states.
[[allow]]
what = "unread_input"
names = ["hw_tlast", "hw_tuser[11]", "hw_tuser[12]", "hw_tuser[13]", "hw_tuser[14]", "hw_tuser[15]"]
reason = "the host-write port ignores tlast and TUSER bits 15 to 11, as the interface specification's TUSER table states"
