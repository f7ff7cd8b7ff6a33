lassign $argv input output top port
set file [open $input]
set text [read $file]
close $file

# PORT
# The port becomes an inner wire, as gatesyn ref --remove-port does to the
# reference.
if {![regexp -indices "module $top\\s*\\(" $text opening]} { error "no module $top" }
set start [lindex $opening 0]
set end [string first ");" $text $start]
set ports [lmap name [split [string range $text [expr {[lindex $opening 1] + 1}] [expr {$end - 1}]] ,] { string trim $name }]
if {$port ni $ports} { error "$top has no port $port" }
set ports [lsearch -all -inline -not -exact $ports $port]
set text [string replace $text $start [expr {$end + 1}] "module $top ([join $ports {, }]);"]

set count [regsub -line "^(\\s*)output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $text "\\1wire \\2$port;" text]
if {$count != 1} { error "no output declaration of $port" }

# TAPS
# Tap cells have no signal pins and no Liberty view.
regsub -all -line {^\s*TAPCELL_ASAP7_75t_\w+ \S+ \(\);\n} $text {} text

set file [open $output w]
puts -nonewline $file $text
close $file
