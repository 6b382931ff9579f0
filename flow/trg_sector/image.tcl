read_db results/3_place.odb
save_image -resolution 1.0 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    placed.png
