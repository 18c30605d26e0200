# the spliced layout as the database that the stock final report reads
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
