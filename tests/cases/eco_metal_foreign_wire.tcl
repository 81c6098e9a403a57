# a patched layout in which one net outside the change has lost a piece of wire
lassign $argv source target
set net_list [open [file join [file dirname $source] 9_eco_nets.txt]]
set changed [split [string trim [read $net_list]] \n]
close $net_list

set input [open $source]
set output [open $target w]
set in_nets 0
set net ""
set cut ""
while {[gets $input line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {^    - (\S+)} $line -> name]} {
    set net [string map {\\ {}} $name]
  } elseif {$in_nets && $cut eq "" && $net ni $changed && [string match "      NEW *" $line] &&
            ![string match "*;" $line]} {
    set cut $net
    continue
  }
  puts $output $line
}
close $input
close $output
if {$cut eq ""} {
  error "no wire to cut in $source"
}
puts "wire cut from net $cut"
