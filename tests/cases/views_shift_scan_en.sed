# The shift constraints leave scan_en free, which the shift view holds at 1.
# expect: mode: scan_en has no arc in the view, and the SDC does not hold it
/^set_case_analysis 1 \[get_ports scan_en\]$/d
