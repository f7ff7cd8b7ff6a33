source flow/settings.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $views/abstract_full.lef

# BLOCKAGES
# Signals and the lower straps fill M1 to M7 over the whole die, so those
# layers stay blocked. M8 and M9 carry only the supply mesh, which is in the
# abstract as the VDD and VSS pins, so their whole-die blockages and those on
# the implant layers are dropped to leave the top its routes between straps.
set routing_obs {M1 M2 M3 M4 M5 M6 M7}
set source [open $views/abstract_full.lef]
set lines [split [read $source] \n]
close $source

set out [open $views/$design.lef w]
set in_obs 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set keep 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $routing_obs}]
  }
  if {!$in_obs || $keep || [regexp {^\s*OBS\s*$} $line]} { puts $out $line }
}
close $out
file delete $views/abstract_full.lef
