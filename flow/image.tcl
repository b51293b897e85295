# Picture of the placed level: cells, macros and pins, without the power grid. Cells narrower
# than a pixel are not drawn, so the scale stays at 0.1 um a pixel.
read_db $::env(INPUT_DB)
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
