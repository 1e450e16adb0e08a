# Abstract and timing model of one corner

set design $::env(DESIGN)
set corner $::env(CORNER)
set final_dir $::env(STAGE_INPUT)
set out_dir $::env(STAGE_DIR)

# Read the views and this corner's Liberty alone. With both corners
# loaded, the fast model takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $final_dir/$design.odb
read_spef $final_dir/$design.spef

# Copy the functional constraints without set_driving_cell, because the
# model would count the input driver into every arc
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $out_dir/${design}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# Time the trees as built, scan held off
set ::clock_tree_built 1
read_sdc $model_sdc

# Read the parasitics again, since the loads set in the SDC are timed
# wrongly until they are
read_spef $final_dir/$design.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "views: wrote $out_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/$design.lef
  puts "views: wrote $out_dir/$design.lef"
}
