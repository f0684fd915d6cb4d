include = "signoff/askim_rre_d8c.limits.toml"

# D8C, D8L in A0's slot: D8L's function, RTL, clock and constraints, with A0's outline, pins,
# M7 bus stripes and bumps. Its RTL is a copy of the sources made as D8L's (make d8c-source
# VARIANT=d8c), laid out by the flow with VARIANT=d8c in its own floorplan.
design = "$d8c/src/design.json"

# At about 80,000 cells the timing audit at SS ran past the hour that a tool is given.
patience = 3

# D8C's build folder; a run on another build gives -D d8c=FOLDER.
[vars]
d8c = "build/d8c"

[files]
synth = "$d8c/synth/askim_rre.v"
def = "$d8c/final/askim_rre.def"
gds = "$d8c/final/askim_rre.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_d8l.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Static IR drop: each rail is fed at A0's flip-chip bump pattern of about 50 um pitch, a
# 16 um bump over the centre pair of M9 straps of each of A0's six bank channels, VSS rows
# halfway between the VDD rows. Each bump is its points along the one strap under it. The
# points are A0's, since D8C keeps A0's M9 straps, and make ir VARIANT=d8c writes the same.
[power]
sources.VDD = [["M9", 29.143, 6.660], ["M9", 29.143, 10.660], ["M9", 29.143, 14.660], ["M9", 29.143, 18.660], ["M9", 29.143, 22.660], ["M9", 86.383, 6.660], ["M9", 86.383, 10.660], ["M9", 86.383, 14.660], ["M9", 86.383, 18.660], ["M9", 86.383, 22.660], ["M9", 143.623, 6.660], ["M9", 143.623, 10.660], ["M9", 143.623, 14.660], ["M9", 143.623, 18.660], ["M9", 143.623, 22.660], ["M9", 200.863, 6.660], ["M9", 200.863, 10.660], ["M9", 200.863, 14.660], ["M9", 200.863, 18.660], ["M9", 200.863, 22.660], ["M9", 258.103, 6.660], ["M9", 258.103, 10.660], ["M9", 258.103, 14.660], ["M9", 258.103, 18.660], ["M9", 258.103, 22.660], ["M9", 315.343, 6.660], ["M9", 315.343, 10.660], ["M9", 315.343, 14.660], ["M9", 315.343, 18.660], ["M9", 315.343, 22.660], ["M9", 29.143, 56.660], ["M9", 29.143, 60.660], ["M9", 29.143, 64.660], ["M9", 29.143, 68.660], ["M9", 29.143, 72.660], ["M9", 86.383, 56.660], ["M9", 86.383, 60.660], ["M9", 86.383, 64.660], ["M9", 86.383, 68.660], ["M9", 86.383, 72.660], ["M9", 143.623, 56.660], ["M9", 143.623, 60.660], ["M9", 143.623, 64.660], ["M9", 143.623, 68.660], ["M9", 143.623, 72.660], ["M9", 200.863, 56.660], ["M9", 200.863, 60.660], ["M9", 200.863, 64.660], ["M9", 200.863, 68.660], ["M9", 200.863, 72.660], ["M9", 258.103, 56.660], ["M9", 258.103, 60.660], ["M9", 258.103, 64.660], ["M9", 258.103, 68.660], ["M9", 258.103, 72.660], ["M9", 315.343, 56.660], ["M9", 315.343, 60.660], ["M9", 315.343, 64.660], ["M9", 315.343, 68.660], ["M9", 315.343, 72.660], ["M9", 29.143, 106.660], ["M9", 29.143, 110.660], ["M9", 29.143, 114.660], ["M9", 29.143, 118.660], ["M9", 29.143, 122.660], ["M9", 86.383, 106.660], ["M9", 86.383, 110.660], ["M9", 86.383, 114.660], ["M9", 86.383, 118.660], ["M9", 86.383, 122.660], ["M9", 143.623, 106.660], ["M9", 143.623, 110.660], ["M9", 143.623, 114.660], ["M9", 143.623, 118.660], ["M9", 143.623, 122.660], ["M9", 200.863, 106.660], ["M9", 200.863, 110.660], ["M9", 200.863, 114.660], ["M9", 200.863, 118.660], ["M9", 200.863, 122.660], ["M9", 258.103, 106.660], ["M9", 258.103, 110.660], ["M9", 258.103, 114.660], ["M9", 258.103, 118.660], ["M9", 258.103, 122.660], ["M9", 315.343, 106.660], ["M9", 315.343, 110.660], ["M9", 315.343, 114.660], ["M9", 315.343, 118.660], ["M9", 315.343, 122.660], ["M9", 29.143, 156.660], ["M9", 29.143, 160.660], ["M9", 29.143, 164.660], ["M9", 29.143, 168.660], ["M9", 29.143, 171.720], ["M9", 86.383, 156.660], ["M9", 86.383, 160.660], ["M9", 86.383, 164.660], ["M9", 86.383, 168.660], ["M9", 86.383, 171.720], ["M9", 143.623, 156.660], ["M9", 143.623, 160.660], ["M9", 143.623, 164.660], ["M9", 143.623, 168.660], ["M9", 143.623, 171.720], ["M9", 200.863, 156.660], ["M9", 200.863, 160.660], ["M9", 200.863, 164.660], ["M9", 200.863, 168.660], ["M9", 200.863, 171.720], ["M9", 258.103, 156.660], ["M9", 258.103, 160.660], ["M9", 258.103, 164.660], ["M9", 258.103, 168.660], ["M9", 258.103, 171.720], ["M9", 315.343, 156.660], ["M9", 315.343, 160.660], ["M9", 315.343, 164.660], ["M9", 315.343, 168.660], ["M9", 315.343, 171.720]]
sources.VSS = [["M9", 32.343, 31.660], ["M9", 32.343, 35.660], ["M9", 32.343, 39.660], ["M9", 32.343, 43.660], ["M9", 32.343, 47.660], ["M9", 89.583, 31.660], ["M9", 89.583, 35.660], ["M9", 89.583, 39.660], ["M9", 89.583, 43.660], ["M9", 89.583, 47.660], ["M9", 146.823, 31.660], ["M9", 146.823, 35.660], ["M9", 146.823, 39.660], ["M9", 146.823, 43.660], ["M9", 146.823, 47.660], ["M9", 204.063, 31.660], ["M9", 204.063, 35.660], ["M9", 204.063, 39.660], ["M9", 204.063, 43.660], ["M9", 204.063, 47.660], ["M9", 261.303, 31.660], ["M9", 261.303, 35.660], ["M9", 261.303, 39.660], ["M9", 261.303, 43.660], ["M9", 261.303, 47.660], ["M9", 318.543, 31.660], ["M9", 318.543, 35.660], ["M9", 318.543, 39.660], ["M9", 318.543, 43.660], ["M9", 318.543, 47.660], ["M9", 32.343, 81.660], ["M9", 32.343, 85.660], ["M9", 32.343, 89.660], ["M9", 32.343, 93.660], ["M9", 32.343, 97.660], ["M9", 89.583, 81.660], ["M9", 89.583, 85.660], ["M9", 89.583, 89.660], ["M9", 89.583, 93.660], ["M9", 89.583, 97.660], ["M9", 146.823, 81.660], ["M9", 146.823, 85.660], ["M9", 146.823, 89.660], ["M9", 146.823, 93.660], ["M9", 146.823, 97.660], ["M9", 204.063, 81.660], ["M9", 204.063, 85.660], ["M9", 204.063, 89.660], ["M9", 204.063, 93.660], ["M9", 204.063, 97.660], ["M9", 261.303, 81.660], ["M9", 261.303, 85.660], ["M9", 261.303, 89.660], ["M9", 261.303, 93.660], ["M9", 261.303, 97.660], ["M9", 318.543, 81.660], ["M9", 318.543, 85.660], ["M9", 318.543, 89.660], ["M9", 318.543, 93.660], ["M9", 318.543, 97.660], ["M9", 32.343, 131.660], ["M9", 32.343, 135.660], ["M9", 32.343, 139.660], ["M9", 32.343, 143.660], ["M9", 32.343, 147.660], ["M9", 89.583, 131.660], ["M9", 89.583, 135.660], ["M9", 89.583, 139.660], ["M9", 89.583, 143.660], ["M9", 89.583, 147.660], ["M9", 146.823, 131.660], ["M9", 146.823, 135.660], ["M9", 146.823, 139.660], ["M9", 146.823, 143.660], ["M9", 146.823, 147.660], ["M9", 204.063, 131.660], ["M9", 204.063, 135.660], ["M9", 204.063, 139.660], ["M9", 204.063, 143.660], ["M9", 204.063, 147.660], ["M9", 261.303, 131.660], ["M9", 261.303, 135.660], ["M9", 261.303, 139.660], ["M9", 261.303, 143.660], ["M9", 261.303, 147.660], ["M9", 318.543, 131.660], ["M9", 318.543, 135.660], ["M9", 318.543, 139.660], ["M9", 318.543, 143.660], ["M9", 318.543, 147.660]]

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
