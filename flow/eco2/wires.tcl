# Interface: openroad with WIRES_DATABASE and WIRES_OUT set; writes one line per
# signal net of the database: its name, its signal type (CLOCK for the clock
# tree) and the digest of its routing (flow/eco2/digest.tcl).
source flow/eco2/digest.tcl
read_db $::env(WIRES_DATABASE)
set out [open $::env(WIRES_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  puts $out "[$net getName] [$net getSigType] [net_digest $net]"
  incr count
}
close $out
puts "wires: $count signal nets written to $::env(WIRES_OUT)"
