source flow/settings.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# EXTRACTION
# The kit has one set of extraction rules, so the files for the slow corner
# (maximum RC), the typical one and the fast one (minimum RC) carry the same
# extraction under the corner's name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $views/${design}_$corner.spef
}
