# wfbp_part functional mode: test inputs

# Hold the scan enable low
# It stays low in functional operation (Interface, Ports). Its switching is timed in the shift mode, at the shift
# rate, which is when it changes. The flow reads the functional constraints without this file, so that repair sees
# the scan paths' hold too.
set_case_analysis 0 [get_ports scan_en]
