# PLACED PARTITION PICTURE
read_db $::env(PART_PICTURE_ODB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.1 $::env(PART_PICTURE)
