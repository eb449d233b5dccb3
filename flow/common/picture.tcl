# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros as outlines
# Wires and straps are left out, which keeps the picture small, and a width at
# which the macros' hatching shows no moire.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
