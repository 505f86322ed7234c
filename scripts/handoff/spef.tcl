# ============================================================================
# spef.tcl : one corner's parasitics of a routed level
# ============================================================================
set flow_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) setup.tcl]

read_db $::env(SPEF_DATABASE)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules hold a single model (index 0), so every corner selects it
# and the corners' files differ only in name. The count of models is logged
# for the manifest.
set rules [file join $platform_dir rcx_patterns.rules]
set models 0
set source [open $rules]
while {[gets $source line] >= 0} {
  if {[regexp {^DensityModel\s} $line]} {
    incr models
  }
}
close $source

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $rules

file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
puts "SPEF $level $::env(VIEW_CORNER) rules [file tail $rules] model 0 of $models"
