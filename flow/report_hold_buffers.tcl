# Count the hold buffers of a saved layout by what they drive: the unit and pin of each
# sink, or "chain" where one hold buffer drives another. Read-only; prints counts of 50 or more.
# Usage: env DB=build/flow/layout/7_clock_tree.odb <layout tool> flow/report_hold_buffers.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set count {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} continue
  incr buffers
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set name [[$sink getInst] getName]
      if {[string match "hold*" $name]} {
        set key chain
      } else {
        set key "[lindex [split $name .] 0]/[[$sink getMTerm] getName]"
      }
      if {![info exists count($key)]} { set count($key) 0 }
      incr count($key)
    }
  }
}
if {$buffers == 0} {
  puts "hold: no hold buffer in $::env(DB)"
  exit 1
}
puts "hold: $buffers hold buffers"
foreach key [lsort [array names count]] {
  if {$count($key) >= 50} { puts "hold: $key $count($key)" }
}
