source flow/settings.tcl

set report_db 3_3_placed.odb
set report_name report_place
source flow/report.tcl
