# Router settings of the top's back-end stages

# Nets into and over the tiles are not buffered against their neighbours'
# switching. No sign-off limit asks for it, and at this top it added about
# 22,000 buffers in one repair and wrecked setup.
set_signoff_parts -noise_cures 0 -block_copies 0


# Markers that detailed routing leaves are mended by the router's own command, which reroutes
# only the nets at the markers; it returns the count left
proc mend_route_markers {} {
    finish_route
}
