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
sources.VDD = [["M9", 24.580, 6.660], ["M9", 24.580, 10.660], ["M9", 24.580, 14.660], ["M9", 24.580, 18.660], ["M9", 24.580, 22.660], ["M9", 72.640, 6.660], ["M9", 72.640, 10.660], ["M9", 72.640, 14.660], ["M9", 72.640, 18.660], ["M9", 72.640, 22.660], ["M9", 120.700, 6.660], ["M9", 120.700, 10.660], ["M9", 120.700, 14.660], ["M9", 120.700, 18.660], ["M9", 120.700, 22.660], ["M9", 168.760, 6.660], ["M9", 168.760, 10.660], ["M9", 168.760, 14.660], ["M9", 168.760, 18.660], ["M9", 168.760, 22.660], ["M9", 216.820, 6.660], ["M9", 216.820, 10.660], ["M9", 216.820, 14.660], ["M9", 216.820, 18.660], ["M9", 216.820, 22.660], ["M9", 264.880, 6.660], ["M9", 264.880, 10.660], ["M9", 264.880, 14.660], ["M9", 264.880, 18.660], ["M9", 264.880, 22.660], ["M9", 312.940, 6.660], ["M9", 312.940, 10.660], ["M9", 312.940, 14.660], ["M9", 312.940, 18.660], ["M9", 312.940, 22.660], ["M9", 361.000, 6.660], ["M9", 361.000, 10.660], ["M9", 361.000, 14.660], ["M9", 361.000, 18.660], ["M9", 361.000, 22.660], ["M9", 24.580, 56.660], ["M9", 24.580, 60.660], ["M9", 24.580, 64.660], ["M9", 24.580, 68.660], ["M9", 24.580, 72.660], ["M9", 72.640, 56.660], ["M9", 72.640, 60.660], ["M9", 72.640, 64.660], ["M9", 72.640, 68.660], ["M9", 72.640, 72.660], ["M9", 120.700, 56.660], ["M9", 120.700, 60.660], ["M9", 120.700, 64.660], ["M9", 120.700, 68.660], ["M9", 120.700, 72.660], ["M9", 168.760, 56.660], ["M9", 168.760, 60.660], ["M9", 168.760, 64.660], ["M9", 168.760, 68.660], ["M9", 168.760, 72.660], ["M9", 216.820, 56.660], ["M9", 216.820, 60.660], ["M9", 216.820, 64.660], ["M9", 216.820, 68.660], ["M9", 216.820, 72.660], ["M9", 264.880, 56.660], ["M9", 264.880, 60.660], ["M9", 264.880, 64.660], ["M9", 264.880, 68.660], ["M9", 264.880, 72.660], ["M9", 312.940, 56.660], ["M9", 312.940, 60.660], ["M9", 312.940, 64.660], ["M9", 312.940, 68.660], ["M9", 312.940, 72.660], ["M9", 361.000, 56.660], ["M9", 361.000, 60.660], ["M9", 361.000, 64.660], ["M9", 361.000, 68.660], ["M9", 361.000, 72.660], ["M9", 24.580, 106.660], ["M9", 24.580, 110.660], ["M9", 24.580, 114.660], ["M9", 24.580, 118.660], ["M9", 24.580, 122.660], ["M9", 72.640, 106.660], ["M9", 72.640, 110.660], ["M9", 72.640, 114.660], ["M9", 72.640, 118.660], ["M9", 72.640, 122.660], ["M9", 120.700, 106.660], ["M9", 120.700, 110.660], ["M9", 120.700, 114.660], ["M9", 120.700, 118.660], ["M9", 120.700, 122.660], ["M9", 168.760, 106.660], ["M9", 168.760, 110.660], ["M9", 168.760, 114.660], ["M9", 168.760, 118.660], ["M9", 168.760, 122.660], ["M9", 216.820, 106.660], ["M9", 216.820, 110.660], ["M9", 216.820, 114.660], ["M9", 216.820, 118.660], ["M9", 216.820, 122.660], ["M9", 264.880, 106.660], ["M9", 264.880, 110.660], ["M9", 264.880, 114.660], ["M9", 264.880, 118.660], ["M9", 264.880, 122.660], ["M9", 312.940, 106.660], ["M9", 312.940, 110.660], ["M9", 312.940, 114.660], ["M9", 312.940, 118.660], ["M9", 312.940, 122.660], ["M9", 361.000, 106.660], ["M9", 361.000, 110.660], ["M9", 361.000, 114.660], ["M9", 361.000, 118.660], ["M9", 361.000, 122.660], ["M9", 24.580, 156.660], ["M9", 24.580, 160.660], ["M9", 24.580, 164.660], ["M9", 24.580, 168.660], ["M9", 24.580, 172.660], ["M9", 72.640, 156.660], ["M9", 72.640, 160.660], ["M9", 72.640, 164.660], ["M9", 72.640, 168.660], ["M9", 72.640, 172.660], ["M9", 120.700, 156.660], ["M9", 120.700, 160.660], ["M9", 120.700, 164.660], ["M9", 120.700, 168.660], ["M9", 120.700, 172.660], ["M9", 168.760, 156.660], ["M9", 168.760, 160.660], ["M9", 168.760, 164.660], ["M9", 168.760, 168.660], ["M9", 168.760, 172.660], ["M9", 216.820, 156.660], ["M9", 216.820, 160.660], ["M9", 216.820, 164.660], ["M9", 216.820, 168.660], ["M9", 216.820, 172.660], ["M9", 264.880, 156.660], ["M9", 264.880, 160.660], ["M9", 264.880, 164.660], ["M9", 264.880, 168.660], ["M9", 264.880, 172.660], ["M9", 312.940, 156.660], ["M9", 312.940, 160.660], ["M9", 312.940, 164.660], ["M9", 312.940, 168.660], ["M9", 312.940, 172.660], ["M9", 361.000, 156.660], ["M9", 361.000, 160.660], ["M9", 361.000, 164.660], ["M9", 361.000, 168.660], ["M9", 361.000, 172.660]]
sources.VSS = [["M9", 27.780, 31.660], ["M9", 27.780, 35.660], ["M9", 27.780, 39.660], ["M9", 27.780, 43.660], ["M9", 27.780, 47.660], ["M9", 75.840, 31.660], ["M9", 75.840, 35.660], ["M9", 75.840, 39.660], ["M9", 75.840, 43.660], ["M9", 75.840, 47.660], ["M9", 123.900, 31.660], ["M9", 123.900, 35.660], ["M9", 123.900, 39.660], ["M9", 123.900, 43.660], ["M9", 123.900, 47.660], ["M9", 171.960, 31.660], ["M9", 171.960, 35.660], ["M9", 171.960, 39.660], ["M9", 171.960, 43.660], ["M9", 171.960, 47.660], ["M9", 220.020, 31.660], ["M9", 220.020, 35.660], ["M9", 220.020, 39.660], ["M9", 220.020, 43.660], ["M9", 220.020, 47.660], ["M9", 268.080, 31.660], ["M9", 268.080, 35.660], ["M9", 268.080, 39.660], ["M9", 268.080, 43.660], ["M9", 268.080, 47.660], ["M9", 316.140, 31.660], ["M9", 316.140, 35.660], ["M9", 316.140, 39.660], ["M9", 316.140, 43.660], ["M9", 316.140, 47.660], ["M9", 364.200, 31.660], ["M9", 364.200, 35.660], ["M9", 364.200, 39.660], ["M9", 364.200, 43.660], ["M9", 364.200, 47.660], ["M9", 27.780, 81.660], ["M9", 27.780, 85.660], ["M9", 27.780, 89.660], ["M9", 27.780, 93.660], ["M9", 27.780, 97.660], ["M9", 75.840, 81.660], ["M9", 75.840, 85.660], ["M9", 75.840, 89.660], ["M9", 75.840, 93.660], ["M9", 75.840, 97.660], ["M9", 123.900, 81.660], ["M9", 123.900, 85.660], ["M9", 123.900, 89.660], ["M9", 123.900, 93.660], ["M9", 123.900, 97.660], ["M9", 171.960, 81.660], ["M9", 171.960, 85.660], ["M9", 171.960, 89.660], ["M9", 171.960, 93.660], ["M9", 171.960, 97.660], ["M9", 220.020, 81.660], ["M9", 220.020, 85.660], ["M9", 220.020, 89.660], ["M9", 220.020, 93.660], ["M9", 220.020, 97.660], ["M9", 268.080, 81.660], ["M9", 268.080, 85.660], ["M9", 268.080, 89.660], ["M9", 268.080, 93.660], ["M9", 268.080, 97.660], ["M9", 316.140, 81.660], ["M9", 316.140, 85.660], ["M9", 316.140, 89.660], ["M9", 316.140, 93.660], ["M9", 316.140, 97.660], ["M9", 364.200, 81.660], ["M9", 364.200, 85.660], ["M9", 364.200, 89.660], ["M9", 364.200, 93.660], ["M9", 364.200, 97.660], ["M9", 27.780, 131.660], ["M9", 27.780, 135.660], ["M9", 27.780, 139.660], ["M9", 27.780, 143.660], ["M9", 27.780, 147.660], ["M9", 75.840, 131.660], ["M9", 75.840, 135.660], ["M9", 75.840, 139.660], ["M9", 75.840, 143.660], ["M9", 75.840, 147.660], ["M9", 123.900, 131.660], ["M9", 123.900, 135.660], ["M9", 123.900, 139.660], ["M9", 123.900, 143.660], ["M9", 123.900, 147.660], ["M9", 171.960, 131.660], ["M9", 171.960, 135.660], ["M9", 171.960, 139.660], ["M9", 171.960, 143.660], ["M9", 171.960, 147.660], ["M9", 220.020, 131.660], ["M9", 220.020, 135.660], ["M9", 220.020, 139.660], ["M9", 220.020, 143.660], ["M9", 220.020, 147.660], ["M9", 268.080, 131.660], ["M9", 268.080, 135.660], ["M9", 268.080, 139.660], ["M9", 268.080, 143.660], ["M9", 268.080, 147.660], ["M9", 316.140, 131.660], ["M9", 316.140, 135.660], ["M9", 316.140, 139.660], ["M9", 316.140, 143.660], ["M9", 316.140, 147.660], ["M9", 364.200, 131.660], ["M9", 364.200, 135.660], ["M9", 364.200, 139.660], ["M9", 364.200, 143.660], ["M9", 364.200, 147.660], ["M9", 27.780, 181.660], ["M9", 27.780, 185.660], ["M9", 27.780, 189.660], ["M9", 27.780, 192.240], ["M9", 27.780, 192.240], ["M9", 75.840, 181.660], ["M9", 75.840, 185.660], ["M9", 75.840, 189.660], ["M9", 75.840, 192.240], ["M9", 75.840, 192.240], ["M9", 123.900, 181.660], ["M9", 123.900, 185.660], ["M9", 123.900, 189.660], ["M9", 123.900, 192.240], ["M9", 123.900, 192.240], ["M9", 171.960, 181.660], ["M9", 171.960, 185.660], ["M9", 171.960, 189.660], ["M9", 171.960, 192.240], ["M9", 171.960, 192.240], ["M9", 220.020, 181.660], ["M9", 220.020, 185.660], ["M9", 220.020, 189.660], ["M9", 220.020, 192.240], ["M9", 220.020, 192.240], ["M9", 268.080, 181.660], ["M9", 268.080, 185.660], ["M9", 268.080, 189.660], ["M9", 268.080, 192.240], ["M9", 268.080, 192.240], ["M9", 316.140, 181.660], ["M9", 316.140, 185.660], ["M9", 316.140, 189.660], ["M9", 316.140, 192.240], ["M9", 316.140, 192.240], ["M9", 364.200, 181.660], ["M9", 364.200, 185.660], ["M9", 364.200, 189.660], ["M9", 364.200, 192.240], ["M9", 364.200, 192.240]]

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
