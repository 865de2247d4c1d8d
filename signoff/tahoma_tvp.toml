# Tahoma-TVP top level
include = "signoff/tahoma_tvp.limits.toml"
design = "design.json"

# bank macros, simulated by our model with the pins of their LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# fill tile, hardened once and placed eight times
[[macro]]
name = "tvp_fill_tile"
lef = "build/tvp_fill_tile/views/tvp_fill_tile.lef"
gds = "build/tvp_fill_tile/views/tvp_fill_tile.gds"
lib = { slow = "build/tvp_fill_tile/views/tvp_fill_tile_slow.lib", fast = "build/tvp_fill_tile/views/tvp_fill_tile_fast.lib" }
