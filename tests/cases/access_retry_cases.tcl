# Router outputs and the pin that access_retry::pin_of must read from each
# (scripts/access_retry_test.tcl). The first is a DRT-1231 line as the
# router prints it for a register whose name holds escaped brackets.
set pin_cases {
  {{[ERROR DRT-1231] Pin u_cmd_queue.advance_src_va\[11\]$_DFF_P_/SE does not have access point}
   {{u_cmd_queue.advance_src_va\[11\]$_DFF_P_} SE}}
  {{[INFO DRT-0195] Start 1st optimization iteration.
[ERROR DRT-1231] Pin u_a/A does not have access point
[ERROR DRT-1231] Pin u_datapath.u_rotator.g_queue\[54\].entry_word\[105\]$_DFFE_PP_/SE does not have access point
}
   {{u_datapath.u_rotator.g_queue\[54\].entry_word\[105\]$_DFFE_PP_} SE}}
  {{[ERROR DRT-0073] No access point for u_a/A.} {}}
  {{[ERROR DRT-1231] Pin PIN/cmd_valid does not have access point} {PIN cmd_valid}}
  {{[ERROR DRT-1231] Pin u_a does not have access point} {}}
  {{[WARNING DRT-1231] Pin u_a/A does not have access point} {}}
  {{} {}}
}

# Names with backslashes stand in braces, so that a list keeps them.

# Stand-in route runs: each attempt's outcome, what access_retry::route
# must return or the error text it must raise (a glob pattern), and the pins
# it must clear.
set route_cases {
  {ok                                          {return {}}                        {}}
  {{1231:u_b\[3\]$_DFF_P_/SE} ok               {return {{u_b\[3\]$_DFF_P_/SE}}} {{{u_b\[3\]$_DFF_P_} SE}}}
  {{1231:u_b/SE} {1231:u_c/D} ok               {return {u_b/SE u_c/D}}            {{u_b SE} {u_c D}}}
  {{1231:u_b/SE} {1231:u_b/SE}                 {error {*at u_b/SE again*}}        {{u_b SE}}}
  {{73:u_b/SE}                                 {error {*stopped: DRT-0073*}}      {}}
  {{1231:}                                     {error {*no pin could be read*}}   {}}
  {{1231:u_b/A} {1231:u_c/A} {1231:u_d/A}      {error {*last of 3 attempts*}}     {{u_b A} {u_c A}}}
}
