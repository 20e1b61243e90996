# Routed layout picture

read_db $::env(ITP_ROUTED)

# Show macros, cells, signal wires and the keep-out, without supplies and fill
set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Shape Types/Special Routing/*" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Instances/Blockages" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}

# Render 800 pixels wide
save_image -width 800 {*}$options $::env(ITP_IMAGE)
if {![file exists $::env(ITP_IMAGE)]} {
  error "route_image: no image written"
}
puts "route_image: wrote $::env(ITP_IMAGE)"
