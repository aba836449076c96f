# EXTRACTION
# The kit's pattern rules, which sign-off extracts with too. They are
# nominal, and sign-off takes the slow corner's maximum RC and the fast
# corner's minimum as their capacitance times 1.12 and 0.88, so each
# extraction here is scaled the same way. The kit's per-corner Magic rules
# read this layout 7.7 ns short of setup at the slow corner, with a thousand
# slew violations that no other extraction shows.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_scale {slow 1.12 typ 1.00 fast 0.88}

proc extract_scaled {corner spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef.nominal
  exec python3 scripts/spef_scale.py $spef.nominal $spef [dict get $::cap_scale $corner]
  file delete $spef.nominal
  read_spef $spef
}
