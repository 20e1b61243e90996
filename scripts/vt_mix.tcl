# Threshold-voltage mix

set limit $::env(ITP_SLVT_LIMIT_PCT)
read_db $::env(ITP_DB)

# Count standard cells by flavour, leaving out macros and physical-only cells
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  error "vt_mix: no standard cells in $::env(ITP_DB)"
}

# Hold SLVT to its share of every cell
set share [expr {100.0 * $slvt / $total}]
puts [format "vt_mix: %d of %d standard cells are SLVT (%.1f%%, limit %.1f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "vt_mix: FAIL"
  exit 1
}
puts "vt_mix: PASS"
