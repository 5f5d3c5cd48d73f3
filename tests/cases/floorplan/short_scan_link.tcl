# ==============================================================================
# short_scan_link.tcl : partition settings with a 1 um scan link limit
# ==============================================================================

source [file join [file dirname [info script]] .. .. .. flow volume_matcher settings.tcl]

# Every placed link spans more than this, so check_floorplan must fail.
set scan_link_max_length 1.0
