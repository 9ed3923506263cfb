# PLACED PARTITION PICTURE
# Without the GUI the display controls are fixed, so the picture shows the supply straps too.
read_db $::env(PART_PICTURE_ODB)
save_image -resolution 0.1 $::env(PART_PICTURE)
