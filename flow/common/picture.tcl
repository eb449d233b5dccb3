# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros as outlines, with the layers asked for
# Other wires and straps are left out, which keeps the picture small, and a
# width at which the macros' hatching shows no moire.
set options [list -display_option {Layers/* false} -display_option {Misc/Instances/Names false}]
if { [info exists ::env(PICTURE_LAYERS)] } {
  foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
