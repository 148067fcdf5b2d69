# ============================================================================
# read_markers.tcl: the marker reader of the top's route on a written
# report and on a broken one
# ============================================================================
# markers_good.rpt holds one marker of each class in the router's report
# format on a die of 20 x 20 um with one tile box (10 to 18 um in x, 2 to
# 18 um in y) and its strip; markers_bad.rpt holds a box line with a
# semicolon in place of a comma, which the reader must refuse.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_def tests/cases/markers_die.def
source flow/hoya_sct/strips.tcl
source flow/hoya_sct/route.tcl
set ::marker_tile_boxes  {{10000 2000 18000 18000}}
set ::marker_strip_boxes {{9700 2000 10000 18000}}

set failed 0
set counts [report_markers read_markers good [read_markers tests/cases/markers_good.rpt]]
if {$counts ne {tile 1 nets 1 strip 1 other 1}} {
  puts "FAIL good report: $counts, expected one marker of each class"
  set failed 1
} else {
  puts "pass good report: one marker of each class"
}
if {[catch {read_markers tests/cases/markers_bad.rpt} message]} {
  puts "pass bad report refused: $message"
} else {
  puts "FAIL bad report read without an error"
  set failed 1
}
if {$failed} {
  puts "READ MARKERS FAIL"
  exit 1
}
puts "READ MARKERS PASS"
exit 0
