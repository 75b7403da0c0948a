# The netlist readers take no parameter on an instance, so the partitions' black boxes
# drop theirs: each partition is hardened with its defaults. Slang hands every genvar of
# the module along as a parameter too, so both kinds are cleared.
foreach module $::env(SYNTH_BLACKBOXES) {
  set file [open $::env(PROJECT_DIR)/rtl/$module.sv]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {(?:parameter\s+(?:\w+\s+)?|genvar\s+)(\w+)} $text] {
    setparam -unset $name t:$module
  }
}
