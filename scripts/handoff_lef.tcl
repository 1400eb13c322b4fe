foreach name {LEF_DB LEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL abstract: $name is not set"
    exit 1
  }
}
if {![file exists $::env(LEF_DB)]} {
  puts "FAIL abstract: $::env(LEF_DB) does not exist"
  exit 1
}

read_db $::env(LEF_DB)

# Every layer that the block uses is blocked over the whole outline, so the chip routes no signal
# across it. The grid marks the M9 straps as pins, so they are written as the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
