# ---------------------------------------------------------------------------
# route_targets.tcl  Count and nets of the router's violations
# ---------------------------------------------------------------------------
# openroad -no_splash -exit route_targets.tcl, with CLEAR_DRC_REPORT the
# detailed router's violation report and CLEAR_TARGETS the file to write.
#
# Reads the report with ::drc_clear_read (flow/scripts/drc_clear.tcl), the
# parser that the repair and clearance stages use, which stops on a line
# that matches none of the report's forms, and writes a first line
# 'violations N' and then each net that a violation names, once, in the
# order met. route_clear.sh counts from the first line, and route_hold.py
# routes the named nets again.
source [file join [file dirname [info script]] .. scripts drc_clear.tcl]

foreach name {CLEAR_DRC_REPORT CLEAR_TARGETS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 926 "route_targets.tcl needs $name"
  }
}
set violations [::drc_clear_read $::env(CLEAR_DRC_REPORT)]
set nets [dict create]
foreach violation $violations {
  foreach net [lindex $violation 6] {
    dict set nets $net 1
  }
}
set channel [open $::env(CLEAR_TARGETS) w]
puts $channel "violations [llength $violations]"
foreach net [dict keys $nets] {
  puts $channel $net
}
close $channel
utl::info FLW 910 "[llength $violations] violations naming [dict size $nets] nets in $::env(CLEAR_DRC_REPORT)"
