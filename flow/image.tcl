# Picture of the placed level: cells, macros and pins, without the power grid
read_db $::env(INPUT_DB)
save_image -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
