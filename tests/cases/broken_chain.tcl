# Open the scan input of chain 3's first flop
# expect: chain 3
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
