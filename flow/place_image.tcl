# Placement picture

read_db $::env(ITP_PLACED)

# Show macros, the keep-out and the cell density, without supplies and wires
set options {}
foreach {control visible} {
  "Nets/*" false
  "Shape Types/Routing/*" false
  "Shape Types/Special Routing/*" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $visible]
}

# Render 800 pixels wide
save_image -width 800 {*}$options $::env(ITP_IMAGE)
if {![file exists $::env(ITP_IMAGE)]} {
  error "place_image: no image written"
}
puts "place_image: wrote $::env(ITP_IMAGE)"
