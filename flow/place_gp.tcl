# After global placement: SRAM pin buffers, then the scan chains by location
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] sram_pins.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] stitch.tcl]
