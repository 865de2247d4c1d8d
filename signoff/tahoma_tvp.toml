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

# coverage points that no input reaches
[[coverage.exclude]]
module = "tvp_fill_seq"
text = ["if (count == COUNT_BITS'(DRAIN_WAIT - 1)) begin"]
reason = "DRAIN_WAIT is 1 with a BANK_RMW_LATENCY of 4, so both drains end in their first counted cycle"

[[coverage.exclude]]
module = "tvp_fill_seq"
text = ["default: begin"]
reason = "the state register only ever holds one of the eleven named states"

[[coverage.exclude]]
module = "tvp_mbist"
text = ["default: state <= IDLE;"]
reason = "the state register only ever holds one of the five named states"

[[coverage.exclude]]
module = "tvp_lane"
text = ["recip <= (weight_sum < 8'(RECIP_ENTRIES))"]
reason = "nine 4-bit weights sum to at most 135, which the 136-entry table always holds"

[[coverage.exclude]]
module = "tvp_lane"
text = ["if (rounded_x > 24'sd8191) begin", "if (rounded_y > 24'sd8191) begin"]
reason = "with every vector at 1023 the rounded result is at most 8185 for any weight sum, so only the lower limit can be reached"
