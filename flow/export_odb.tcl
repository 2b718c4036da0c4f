source [file join [file dirname [info script]] settings.tcl]

# A database that the open tools can read, with every abstract that the layout uses, for sign-off.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_lef/bondpad_70x70.lef
read_def $::env(DEF)
write_db $::env(ODB)
