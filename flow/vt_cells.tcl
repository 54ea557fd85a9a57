# Every instance of one stage database with its master and class, for the Vt mix

read_db $::env(VT_DATABASE)

set out [open $::env(VT_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [$master getType]"
}
close $out
