# Timing and clock figures of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(ITP_ECO_REPORT_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# Extract, unless a SPEF of this database is given, then read the
# constraints as sign-off reads them. Nothing is written back, so the
# extraction's reordering of the wires does no harm.
set spef [expr {[info exists ::env(ITP_ECO_REPORT_SPEF)] ? $::env(ITP_ECO_REPORT_SPEF) : ""}]
if {$spef eq ""} {
  set spef $::env(OBJECTS_DIR)/eco_report.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "report: $database"
source $::env(ITP_FLOW)/report_tree.tcl
set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "report: peak memory %.2f GB" [expr {$peak / 1048576.0}]]
