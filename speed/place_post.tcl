source [file join $::env(PROJECT_DIR) flow place_post.tcl]
source [file join $::env(PROJECT_DIR) speed spares.tcl]
