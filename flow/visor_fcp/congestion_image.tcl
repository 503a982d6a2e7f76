set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 320.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution $::env(REPORTS_DIR)/top_congestion.png
