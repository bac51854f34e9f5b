# Buffers of one stage's database

# Write the names of the buffers and delay cells of a saved stage, so that
# the account can tell which step inserted each
set path $::env(ACCOUNT_DB)
if {![file readable $path]} {
  puts "account: FAIL cannot read $path"
  exit 1
}
read_db $path
set handle [open $::env(ACCOUNT_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts $handle [$inst getName]
    incr count
  }
}
close $handle
puts "account: [file tail $path] has $count buffers"
