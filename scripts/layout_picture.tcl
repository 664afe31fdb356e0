# Picture of a placed or routed level, for the runs folder
read_db $::env(KATUN_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(KATUN_RESOLUTION) $::env(KATUN_PNG)
