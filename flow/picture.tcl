source $env(SETUP_DIR)/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -width 2000 $env(PICTURE_PNG)
