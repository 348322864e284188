# ==============================================================================
# access_retry.tcl : routing again after a stop on a pin without access
# ==============================================================================

# The router's incremental mode treats a net that keeps its wires as routed
# and finds its pins where those wires end. When every access point of such
# a pin lies outside the worker's window, the router stops the whole run
# with DRT-1231 ("Pin INST/PIN does not have access point"). The error that
# the command raises carries only the message's code, so the text is taken
# from the router's own output, read with tee, and the pin is named there.
# The net of that pin then loses its wires, so that the router draws it
# afresh from its guides, and the route starts again.
#
# tests/cases/access_retry_cases.tcl and scripts/access_retry_test.tcl run
# these procedures on the router's messages and on a stand-in route command
# (make access-retry-test, in make test).

namespace eval access_retry {}

# Instance and pin of the last DRT-1231 message in a router's output, as a
# two-element list, or an empty list when there is none. The instance name
# is the text before the last slash, as the router printed it, with the
# backslashes of escaped brackets kept.
proc access_retry::pin_of {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point\s*$} $line -> inst pin]} {
      set found [list $inst $pin]
    }
  }
  return $found
}

# Instance of the block by the name that the router printed: as printed,
# then without the backslashes of escaped characters. Empty if neither
# names an instance.
proc access_retry::find_inst {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL" && $inst ne ""} { return $inst }
  }
  return ""
}

# Runs route (a command prefix) until it ends without error. After a stop
# on DRT-1231, clear (a command prefix, called with the instance and pin
# names) takes the pin's net off the route and the route runs again. Any
# other error, a DRT-1231 whose pin cannot be read, the same pin a second
# time or more than max_attempts runs end it with an error. Returns the
# list of pins cleared, each as INST/PIN.
proc access_retry::route {route clear max_attempts} {
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    set output ""
    set failed [catch {tee -variable output $route} message]
    if {!$failed} { return $cleared }
    if {$message ne "DRT-1231"} {
      error "route attempt $attempt stopped: $message"
    }
    set pin [pin_of $output]
    if {![llength $pin]} {
      error "route attempt $attempt stopped on DRT-1231 and no pin could be read from its output"
    }
    set name [join $pin /]
    if {$name in $cleared} {
      error "route attempt $attempt stopped on DRT-1231 at $name again, after its net was cleared"
    }
    if {$attempt >= $max_attempts} {
      error "route attempt $attempt stopped on DRT-1231 at $name, the last of $max_attempts attempts"
    }
    {*}$clear {*}$pin
    lappend cleared $name
  }
}
