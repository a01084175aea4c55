# Drops one standard cell in ten from a copy of the partition after the scan swap.
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/acq_part/scan.odb"}]

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  incr count
  if {$count % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUT)
