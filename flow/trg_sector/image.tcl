read_db results/$::env(SECTOR_IMAGE_SOURCE).odb
save_image -resolution 1.0 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(SECTOR_IMAGE)
