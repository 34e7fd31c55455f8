# Layout picture

source flow/platform.tcl
set block_lefs {}
source flow/$::env(LEVEL)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
