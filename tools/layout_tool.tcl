# Settings of the layout tool's own, sourced by the layout scripts through
# LAYOUT_TOOL_SETTINGS (tools.mk). Each stage calls layout_tool_settings after it reads
# its database.
#
# NOISE CURES
# The layout tool's repairs also buffer nets against crosstalk: nets into or over hardened
# blocks, nets ahead of set and reset pins, and nets that neighbours could throw. No limit
# asks for that, and sign-off times without crosstalk. At the top, repair on global routes
# put 8,511 buffers into 8,202 nets, many of them chains of small buffers a few um apart
# along the configuration's way over the north band, and the worst setup slack fell from
# -190 to -515 ps and hold from -3 to -220 ps (run 89). With the cures off, the same
# placement and tree ended global routing at -122 ps setup, -93 ps hold, and no gcell edge
# short of tracks (trial run 90).
proc layout_tool_settings {} {
    set_signoff_parts -noise_cures 0
}
