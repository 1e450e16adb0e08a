# Abstract, timing models and constraints of the hand-off

set design $::env(DESIGN)
set final_dir $::env(STAGE_INPUT)
set out_dir $::env(STAGE_DIR)

# Read the layout views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)

  # Read both corners, so that each port budget refers to the register
  # nearest the mean clock arrival at either of them
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(FAST_LIBS) {
    if {$lib ni $::env(SLOW_LIBS)} {
      read_liberty $lib
    }
  }
  read_db $final_dir/$design.odb
  set ::clock_tree_built 1
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  read_spef $final_dir/$design.spef
  read_sdc -mode $mode constraints/$mode.sdc

  # Write the mode's constraints as resolved on the trees
  set resolved $out_dir/${mode}_resolved.sdc
  write_sdc -mode $mode $resolved

  # Drop the library from each driving cell. The writer names the slow
  # library, which a reader at the fast corner does not have.
  set file [open $resolved]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $out_dir/${design}_$mode.sdc w]
  puts -nonewline $file $text
  close $file
  puts "views: wrote $out_dir/${design}_$mode.sdc"
} else {
  set corner $::env(CORNER)

  # Read this corner's Liberty alone. With both corners loaded, the fast
  # model takes the slow clock-to-output.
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
  set model_input $out_dir/${corner}_model_input.sdc
  set file [open $model_input w]
  puts -nonewline $file $text
  close $file

  # Time the trees as built, scan held off
  set ::clock_tree_built 1
  read_sdc $model_input

  # Read the parasitics again, since the loads set in the SDC are timed
  # wrongly until they are
  read_spef $final_dir/$design.spef

  # Keep the model's constraints as resolved, for the check of the views
  write_sdc $out_dir/${design}_model_$corner.sdc

  # Write the timing model
  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
  puts "views: wrote $out_dir/${design}_$corner.lib"

  # Write the abstract once, with the slow corner
  if {$corner eq "slow"} {
    write_abstract_lef $out_dir/$design.lef
    puts "views: wrote $out_dir/$design.lef"
  }
}
