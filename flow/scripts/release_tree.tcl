# Release the scan enable tree

# Free the scan_en tree, which was kept through the placer's buffer removal,
# so that design repair sizes and rebuffers it where placement has moved its
# sinks away from their buffer
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[string match scan_en_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
puts "scan: released $released buffers of the scan_en tree for repair"
