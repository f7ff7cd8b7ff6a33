# Under --no-guess a constraint or query that matches nothing stops the stage.
# check_run names the checks that end it: timing must cover every endpoint
# from global placement on, and the placed design must be legal with whole
# supply nets.
set end_checks {
  global_place {clocked timed}
  detail_place {placement power_grid clocked timed}
  report_place {clocked timed}
}
if {[dict exists $end_checks $::env(STAGE)]} { check_run [dict get $end_checks $::env(STAGE)] }
source flow/$::env(STAGE).tcl
