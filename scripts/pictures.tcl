# Layout picture for the documents
# Usage: DATABASE=... PICTURE=... PIXELS=... [HEAT_MAP=...] openroad -exit -no_init scripts/pictures.tcl
# make pictures draws every picture in doc/images from the build databases.
set database $::env(DATABASE)
set picture $::env(PICTURE)
set pixels $::env(PIXELS)

# draw at twice the size, without the supply straps
read_db $database
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDefUnits]}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(HEAT_MAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(HEAT_MAP)" true]
}
save_image -resolution [expr {$width / (2.0 * $pixels)}] {*}$options $picture

# shrink the picture for the documents
exec convert $picture -resize ${pixels}x -colors 64 $picture
puts "pictures: $picture from $database"
