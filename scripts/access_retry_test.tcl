# ==============================================================================
# access_retry_test.tcl : eco/access_retry.tcl on router messages and a
#                         stand-in route command
# ==============================================================================

# Cases in tests/cases/access_retry_cases.tcl; CHECK_CASE names a file of
# further cases that is read after them (a planted wrong one must fail).

source eco/access_retry.tcl
source tests/cases/access_retry_cases.tcl
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set failures 0
set passes 0
proc verdict {ok text} {
  if {$ok} { incr ::passes } else { incr ::failures; puts "FAIL $text" }
}

foreach case $pin_cases {
  lassign $case text expected
  set got [access_retry::pin_of $text]
  verdict [expr {$got eq $expected}] "pin_of: [list $got], expected [list $expected] from [list [lindex [split $text \n] end]]"
}

# The stand-in route takes its outcome from the case's list, one an attempt:
# ok, or CODE:TEXT for an error of that code whose pin text is TEXT.
proc stand_in_route {args} {
  set outcome [lindex $::outcomes $::attempt]
  incr ::attempt
  if {$outcome eq "ok" || $outcome eq ""} return
  regexp {^(\d+):(.*)$} $outcome -> code pin
  if {$code == 1231} {
    utl::error DRT 1231 "Pin $pin does not have access point"
  }
  utl::error DRT $code "No access point for $pin."
}
proc stand_in_clear {inst pin} { lappend ::clears [list $inst $pin] }

foreach case $route_cases {
  set expect_clears [lindex $case end]
  set expect [lindex $case end-1]
  set ::outcomes [lrange $case 0 end-2]
  set ::attempt 0
  set ::clears {}
  set failed [catch {access_retry::route stand_in_route stand_in_clear 3} result]
  lassign $expect kind value
  if {$kind eq "return"} {
    set ok [expr {!$failed && $result eq $value}]
  } else {
    set ok [expr {$failed && [string match $value $result]}]
  }
  verdict $ok "route [list $::outcomes]: [expr {$failed ? "error" : "return"}] [list $result], expected $kind [list $value]"
  verdict [expr {$::clears eq $expect_clears}] "route [list $::outcomes]: cleared [list $::clears], expected [list $expect_clears]"
}

puts "$passes passed, $failures failed"
if {$failures} {
  puts "FAIL access retry"
  exit 1
}
puts "PASS access retry"
