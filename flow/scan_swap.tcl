# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which the clock gates already use
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

# Replace each DFFHQN or DFFLQN with its SDFH or SDFL twin, and tie SE to scan_en.
# SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Leave none behind that has no scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan: [$inst getName] is a $name with no scan twin"
  }
}
