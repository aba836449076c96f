source [file join [file dirname [info script]] .. flow setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source [file join $flow_dir extraction.tcl]
define_process_corner -ext_model_index 0 $timing_corners
extract_scaled $timing_corners $::env(EXTRACT_SPEF)
