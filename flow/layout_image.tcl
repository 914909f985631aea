# openroad -exit flow/layout_image.tcl, with LAYOUT_DEF, LAYOUT_LEFS and LAYOUT_IMAGE set
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
