# Writes a PNG of a placed or routed database for the README.
# Usage: TRK_ODB=... TRK_PNG=... xvfb-run -a openroad -gui -no_splash scripts/layout_picture.tcl
read_db $::env(TRK_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The whole die, at 2.5 um per pixel.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 2.5 $::env(TRK_PNG)
exit
