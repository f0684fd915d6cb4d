include = "signoff/askim_rre_d8l.limits.toml"

# D8L, D8 at lower power: D8's function, pins, outline and clock, with each RAM's clock gated
# by its own enable. Its RTL is a copy of the sources made as D8's with one more patch
# (make d8l-source VARIANT=d8l), laid out by the flow with VARIANT=d8l in D8's floorplan.
design = "$d8l/src/design.json"

# At about 80,000 cells the timing audit at SS ran past the hour that a tool is given.
patience = 3

# D8L's build folder; a run on another build gives -D d8l=FOLDER.
[vars]
d8l = "build/d8l"

[files]
synth = "$d8l/synth/askim_rre.v"
def = "$d8l/final/askim_rre.def"
gds = "$d8l/final/askim_rre.gds"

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

# Static IR drop: each rail is fed at a flip-chip bump pattern of about 50 um pitch, a
# 16 um bump over the centre pair of M9 straps of every bank channel, VSS rows halfway
# between the VDD rows. Each bump is its points along the one strap under it. The points
# follow D8's floorplan, which D8L keeps, and are written by make ir VARIANT=d8l.
[power]
sources.VDD = [["M9", 24.953, 6.660], ["M9", 24.953, 10.660], ["M9", 24.953, 14.660], ["M9", 24.953, 18.660], ["M9", 24.953, 22.660], ["M9", 73.013, 6.660], ["M9", 73.013, 10.660], ["M9", 73.013, 14.660], ["M9", 73.013, 18.660], ["M9", 73.013, 22.660], ["M9", 121.073, 6.660], ["M9", 121.073, 10.660], ["M9", 121.073, 14.660], ["M9", 121.073, 18.660], ["M9", 121.073, 22.660], ["M9", 169.133, 6.660], ["M9", 169.133, 10.660], ["M9", 169.133, 14.660], ["M9", 169.133, 18.660], ["M9", 169.133, 22.660], ["M9", 217.193, 6.660], ["M9", 217.193, 10.660], ["M9", 217.193, 14.660], ["M9", 217.193, 18.660], ["M9", 217.193, 22.660], ["M9", 265.253, 6.660], ["M9", 265.253, 10.660], ["M9", 265.253, 14.660], ["M9", 265.253, 18.660], ["M9", 265.253, 22.660], ["M9", 313.313, 6.660], ["M9", 313.313, 10.660], ["M9", 313.313, 14.660], ["M9", 313.313, 18.660], ["M9", 313.313, 22.660], ["M9", 361.373, 6.660], ["M9", 361.373, 10.660], ["M9", 361.373, 14.660], ["M9", 361.373, 18.660], ["M9", 361.373, 22.660], ["M9", 24.953, 56.660], ["M9", 24.953, 60.660], ["M9", 24.953, 64.660], ["M9", 24.953, 68.660], ["M9", 24.953, 72.660], ["M9", 73.013, 56.660], ["M9", 73.013, 60.660], ["M9", 73.013, 64.660], ["M9", 73.013, 68.660], ["M9", 73.013, 72.660], ["M9", 121.073, 56.660], ["M9", 121.073, 60.660], ["M9", 121.073, 64.660], ["M9", 121.073, 68.660], ["M9", 121.073, 72.660], ["M9", 169.133, 56.660], ["M9", 169.133, 60.660], ["M9", 169.133, 64.660], ["M9", 169.133, 68.660], ["M9", 169.133, 72.660], ["M9", 217.193, 56.660], ["M9", 217.193, 60.660], ["M9", 217.193, 64.660], ["M9", 217.193, 68.660], ["M9", 217.193, 72.660], ["M9", 265.253, 56.660], ["M9", 265.253, 60.660], ["M9", 265.253, 64.660], ["M9", 265.253, 68.660], ["M9", 265.253, 72.660], ["M9", 313.313, 56.660], ["M9", 313.313, 60.660], ["M9", 313.313, 64.660], ["M9", 313.313, 68.660], ["M9", 313.313, 72.660], ["M9", 361.373, 56.660], ["M9", 361.373, 60.660], ["M9", 361.373, 64.660], ["M9", 361.373, 68.660], ["M9", 361.373, 72.660], ["M9", 24.953, 106.660], ["M9", 24.953, 110.660], ["M9", 24.953, 114.660], ["M9", 24.953, 118.660], ["M9", 24.953, 122.660], ["M9", 73.013, 106.660], ["M9", 73.013, 110.660], ["M9", 73.013, 114.660], ["M9", 73.013, 118.660], ["M9", 73.013, 122.660], ["M9", 121.073, 106.660], ["M9", 121.073, 110.660], ["M9", 121.073, 114.660], ["M9", 121.073, 118.660], ["M9", 121.073, 122.660], ["M9", 169.133, 106.660], ["M9", 169.133, 110.660], ["M9", 169.133, 114.660], ["M9", 169.133, 118.660], ["M9", 169.133, 122.660], ["M9", 217.193, 106.660], ["M9", 217.193, 110.660], ["M9", 217.193, 114.660], ["M9", 217.193, 118.660], ["M9", 217.193, 122.660], ["M9", 265.253, 106.660], ["M9", 265.253, 110.660], ["M9", 265.253, 114.660], ["M9", 265.253, 118.660], ["M9", 265.253, 122.660], ["M9", 313.313, 106.660], ["M9", 313.313, 110.660], ["M9", 313.313, 114.660], ["M9", 313.313, 118.660], ["M9", 313.313, 122.660], ["M9", 361.373, 106.660], ["M9", 361.373, 110.660], ["M9", 361.373, 114.660], ["M9", 361.373, 118.660], ["M9", 361.373, 122.660], ["M9", 24.953, 156.660], ["M9", 24.953, 160.660], ["M9", 24.953, 164.660], ["M9", 24.953, 168.660], ["M9", 24.953, 172.660], ["M9", 73.013, 156.660], ["M9", 73.013, 160.660], ["M9", 73.013, 164.660], ["M9", 73.013, 168.660], ["M9", 73.013, 172.660], ["M9", 121.073, 156.660], ["M9", 121.073, 160.660], ["M9", 121.073, 164.660], ["M9", 121.073, 168.660], ["M9", 121.073, 172.660], ["M9", 169.133, 156.660], ["M9", 169.133, 160.660], ["M9", 169.133, 164.660], ["M9", 169.133, 168.660], ["M9", 169.133, 172.660], ["M9", 217.193, 156.660], ["M9", 217.193, 160.660], ["M9", 217.193, 164.660], ["M9", 217.193, 168.660], ["M9", 217.193, 172.660], ["M9", 265.253, 156.660], ["M9", 265.253, 160.660], ["M9", 265.253, 164.660], ["M9", 265.253, 168.660], ["M9", 265.253, 172.660], ["M9", 313.313, 156.660], ["M9", 313.313, 160.660], ["M9", 313.313, 164.660], ["M9", 313.313, 168.660], ["M9", 313.313, 172.660], ["M9", 361.373, 156.660], ["M9", 361.373, 160.660], ["M9", 361.373, 164.660], ["M9", 361.373, 168.660], ["M9", 361.373, 172.660]]
sources.VSS = [["M9", 27.353, 31.660], ["M9", 27.353, 35.660], ["M9", 27.353, 39.660], ["M9", 27.353, 43.660], ["M9", 27.353, 47.660], ["M9", 75.413, 31.660], ["M9", 75.413, 35.660], ["M9", 75.413, 39.660], ["M9", 75.413, 43.660], ["M9", 75.413, 47.660], ["M9", 123.473, 31.660], ["M9", 123.473, 35.660], ["M9", 123.473, 39.660], ["M9", 123.473, 43.660], ["M9", 123.473, 47.660], ["M9", 171.533, 31.660], ["M9", 171.533, 35.660], ["M9", 171.533, 39.660], ["M9", 171.533, 43.660], ["M9", 171.533, 47.660], ["M9", 219.593, 31.660], ["M9", 219.593, 35.660], ["M9", 219.593, 39.660], ["M9", 219.593, 43.660], ["M9", 219.593, 47.660], ["M9", 267.653, 31.660], ["M9", 267.653, 35.660], ["M9", 267.653, 39.660], ["M9", 267.653, 43.660], ["M9", 267.653, 47.660], ["M9", 315.713, 31.660], ["M9", 315.713, 35.660], ["M9", 315.713, 39.660], ["M9", 315.713, 43.660], ["M9", 315.713, 47.660], ["M9", 363.773, 31.660], ["M9", 363.773, 35.660], ["M9", 363.773, 39.660], ["M9", 363.773, 43.660], ["M9", 363.773, 47.660], ["M9", 27.353, 81.660], ["M9", 27.353, 85.660], ["M9", 27.353, 89.660], ["M9", 27.353, 93.660], ["M9", 27.353, 97.660], ["M9", 75.413, 81.660], ["M9", 75.413, 85.660], ["M9", 75.413, 89.660], ["M9", 75.413, 93.660], ["M9", 75.413, 97.660], ["M9", 123.473, 81.660], ["M9", 123.473, 85.660], ["M9", 123.473, 89.660], ["M9", 123.473, 93.660], ["M9", 123.473, 97.660], ["M9", 171.533, 81.660], ["M9", 171.533, 85.660], ["M9", 171.533, 89.660], ["M9", 171.533, 93.660], ["M9", 171.533, 97.660], ["M9", 219.593, 81.660], ["M9", 219.593, 85.660], ["M9", 219.593, 89.660], ["M9", 219.593, 93.660], ["M9", 219.593, 97.660], ["M9", 267.653, 81.660], ["M9", 267.653, 85.660], ["M9", 267.653, 89.660], ["M9", 267.653, 93.660], ["M9", 267.653, 97.660], ["M9", 315.713, 81.660], ["M9", 315.713, 85.660], ["M9", 315.713, 89.660], ["M9", 315.713, 93.660], ["M9", 315.713, 97.660], ["M9", 363.773, 81.660], ["M9", 363.773, 85.660], ["M9", 363.773, 89.660], ["M9", 363.773, 93.660], ["M9", 363.773, 97.660], ["M9", 27.353, 131.660], ["M9", 27.353, 135.660], ["M9", 27.353, 139.660], ["M9", 27.353, 143.660], ["M9", 27.353, 147.660], ["M9", 75.413, 131.660], ["M9", 75.413, 135.660], ["M9", 75.413, 139.660], ["M9", 75.413, 143.660], ["M9", 75.413, 147.660], ["M9", 123.473, 131.660], ["M9", 123.473, 135.660], ["M9", 123.473, 139.660], ["M9", 123.473, 143.660], ["M9", 123.473, 147.660], ["M9", 171.533, 131.660], ["M9", 171.533, 135.660], ["M9", 171.533, 139.660], ["M9", 171.533, 143.660], ["M9", 171.533, 147.660], ["M9", 219.593, 131.660], ["M9", 219.593, 135.660], ["M9", 219.593, 139.660], ["M9", 219.593, 143.660], ["M9", 219.593, 147.660], ["M9", 267.653, 131.660], ["M9", 267.653, 135.660], ["M9", 267.653, 139.660], ["M9", 267.653, 143.660], ["M9", 267.653, 147.660], ["M9", 315.713, 131.660], ["M9", 315.713, 135.660], ["M9", 315.713, 139.660], ["M9", 315.713, 143.660], ["M9", 315.713, 147.660], ["M9", 363.773, 131.660], ["M9", 363.773, 135.660], ["M9", 363.773, 139.660], ["M9", 363.773, 143.660], ["M9", 363.773, 147.660], ["M9", 27.353, 181.660], ["M9", 27.353, 185.660], ["M9", 27.353, 189.660], ["M9", 27.353, 192.240], ["M9", 27.353, 192.240], ["M9", 75.413, 181.660], ["M9", 75.413, 185.660], ["M9", 75.413, 189.660], ["M9", 75.413, 192.240], ["M9", 75.413, 192.240], ["M9", 123.473, 181.660], ["M9", 123.473, 185.660], ["M9", 123.473, 189.660], ["M9", 123.473, 192.240], ["M9", 123.473, 192.240], ["M9", 171.533, 181.660], ["M9", 171.533, 185.660], ["M9", 171.533, 189.660], ["M9", 171.533, 192.240], ["M9", 171.533, 192.240], ["M9", 219.593, 181.660], ["M9", 219.593, 185.660], ["M9", 219.593, 189.660], ["M9", 219.593, 192.240], ["M9", 219.593, 192.240], ["M9", 267.653, 181.660], ["M9", 267.653, 185.660], ["M9", 267.653, 189.660], ["M9", 267.653, 192.240], ["M9", 267.653, 192.240], ["M9", 315.713, 181.660], ["M9", 315.713, 185.660], ["M9", 315.713, 189.660], ["M9", 315.713, 192.240], ["M9", 315.713, 192.240], ["M9", 363.773, 181.660], ["M9", 363.773, 185.660], ["M9", 363.773, 189.660], ["M9", 363.773, 192.240], ["M9", 363.773, 192.240]]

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
