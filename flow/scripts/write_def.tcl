# DEF of a saved stage, for the open tools

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_DB)
write_def $::env(DEF_OUT)
