# Placed layout picture, cells and macros without the power mesh
read_db $::env(BUILD_DIR)/5_place.odb
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/5_place.png
