# Picture of the changed partition after routing, as the frozen partition's picture is drawn.
read_db $::env(ECO_IMAGE_DB)
save_image -resolution 1.0 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(ECO_IMAGE)
