# Setup, hold and limits repaired on extracted parasitics, each round routed
# and extracted again, and undone if it loses. The kit has no antenna rules,
# so the rounds leave antennas alone. The scan_en tree, under case analysis,
# keeps its slew.
repair_routed_timing -hold_margin $hold_margin -skip_antennas \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -design_args {-case_ports}
