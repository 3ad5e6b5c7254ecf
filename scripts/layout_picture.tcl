# Afton-TBU layout picture export

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Refuse a database that is not placed
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "layout picture: FAIL $unplaced instance(s) are not placed"
  exit 1
}
puts "layout picture: [llength [$block getInsts]] instances, all placed"

# Name the LEF libraries
puts "layout picture: library [[[ord::get_db] getTech] getName]"
foreach library [[ord::get_db] getLibs] {
  puts "layout picture: library [$library getName]"
}

# Write the placement
write_def $::env(PICTURE_DEF)
puts "layout picture: wrote $::env(PICTURE_DEF)"
