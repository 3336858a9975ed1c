# MODE
# Function holds the scan enable low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Function holds the test mode low
set_case_analysis 0 [get_ports test_mode]

# The flow's constraints are the functional ones with both test inputs left free
source [file join [file dirname [info script]] ogu_flow.sdc]
