# Layout picture of one stage; Qt needs QT_QPA_PLATFORM=offscreen without a display
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db [file join $build $stage $design.odb]
save_image -width 640 [file join $build $stage $design.png]
