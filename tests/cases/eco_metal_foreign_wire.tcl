# routed wires that lay the first changed net's wire on a net outside the change as well
lassign $argv source start_def target
set net_list [open [file join [file dirname $source] 9_eco_nets.txt]]
set changed [split [string trim [read $net_list]] \n]
close $net_list

# the first routed net of the start layout that the change leaves alone
set channel [open $start_def]
set foreign ""
set in_nets 0
while {$foreign eq "" && [gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {$in_nets && [regexp {^    - (\S+)} $line -> name]} {
    set name [string map {\\ {}} $name]
    if {$name ni $changed && ![string match {*[*]*} $name]} {
      set candidate $name
    } else {
      set candidate ""
    }
  } elseif {$in_nets && $candidate ne "" && [string match "*ROUTED*" $line]} {
    set foreign $candidate
  }
}
close $channel
if {$foreign eq ""} {
  error "no routed net outside the change in $start_def"
}

set input [open $source]
set lines [split [string trim [read $input]] \n]
close $input
set copy {}
foreach line $lines {
  if {[string match "net *" $line] && [llength $copy] > 0} {
    break
  }
  lappend copy $line
}
set output [open $target w]
puts $output [join $lines \n]
puts $output "net $foreign"
puts $output [join [lrange $copy 1 end] \n]
close $output
puts "wire of [lindex $copy 0] laid on $foreign as well"
