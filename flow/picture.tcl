set build $::env(BUILD)
read_db $build/4_place.odb
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/4_place.png
