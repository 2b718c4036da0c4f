# For each cell that ECO 2 removed, whether a stage's database holds it and which pins its output reaches there.
# Written for the run record of ECO 2; run once for each stage database.
read_db $::env(ODB)
set block [ord::get_db_block]
set record [open $::env(REMOVED)]
foreach line [split [read $record] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "trace $::env(STAGE) $name absent"
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts "trace $::env(STAGE) $name [[$inst getMaster] getName] [join $loads ,]"
}
close $record
