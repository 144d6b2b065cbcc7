# Pins whose nets the ECO reroutes although they did not change. The
# detailed router stopped on each with DRT-1231 (no access point) after
# ripping it up beside the new wires. One pin per line: instance and pin.
g_port[1].u_search.slice_count[0][10]$_DFF_P_ SE
