# Layout picture

source flow/platform.tcl
set block_lefs {}
source flow/$::env(LEVEL)/settings.tcl
read_layout $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
