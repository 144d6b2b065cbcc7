# Snowbrush-BRX implementation constraints

# Leave scan_en and test_mode free
# The functional constraints otherwise hold them at 0. Left free, the scan
# shift paths get hold repair in the flow, and brx_func.sdc then times the
# reset inputs for hold as the shift constraints do.
set brx_test_inputs_free 1
source [file join [file dirname [info script]] brx_func.sdc]
