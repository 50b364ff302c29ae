set level $::env(LEVEL)
set build_dir build/$level

read_db $build_dir/3_place.odb

# placed cells and macros without the supply grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/3_place.png
