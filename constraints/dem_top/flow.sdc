# dem_top, layout flow: functional clocks with scan_en left free

source [file join [file dirname [info script]] clocks.sdc]

# scan_en stays free so that repair buffers it and fixes hold on the shift paths, which use the
# same trees behind dem_clock_mux as the functional clocks.

set scan_budget 470
source [file join [file dirname [info script]] ports.sdc]
