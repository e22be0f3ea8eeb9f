set build $::env(BUILD)
set stage $::env(PICTURE_STAGE)
read_db $build/$stage.odb
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
