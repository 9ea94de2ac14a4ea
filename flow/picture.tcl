source $::env(SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width $picture_width $::env(IMAGE)
