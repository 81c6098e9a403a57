# wires of named nets written as text and laid again into another database of the same layout
# A line holds one step of the wire's path: the layer and wire type at a path's start, a junction back to an
# earlier point, a point, a via, a patch rectangle or the pin that the point reaches.

proc write_wires {file names} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "net $name has no wire to write"
    }
    puts $channel "net $name"
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $::odb::dbWireDecoder_PATH} {
        puts $channel "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
        puts $channel "junction [$decoder getJunctionValue] [$decoder getWireType]"
      } elseif {$op == $::odb::dbWireDecoder_POINT} {
        puts $channel "point [$decoder getPoint] [$decoder getJunctionId]"
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        puts $channel "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        puts $channel "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]"
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        puts $channel "via [[$decoder getVia] getName] [$decoder getJunctionId]"
      } elseif {$op == $::odb::dbWireDecoder_RECT} {
        puts $channel "rect [$decoder getRect]"
      } elseif {$op == $::odb::dbWireDecoder_ITERM} {
        set iterm [$decoder getITerm]
        puts $channel "iterm [list [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
      } elseif {$op == $::odb::dbWireDecoder_BTERM} {
        puts $channel "bterm [list [[$decoder getBTerm] getName]]"
      } else {
        error "net $name: a wire step of kind $op (short, virtual wire or rule) that the text does not carry"
      }
    }
  }
  close $channel
}

# The nets read lose any wire that they have, and the text must name every layer, via, pin and junction.
proc lay_wires {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set nets {}
  set encoder ""
  foreach line $lines {
    set fields [lrange $line 1 end]
    switch -- [lindex $line 0] {
      net {
        if {$encoder ne ""} {
          $encoder end
        }
        set net [$block findNet [lindex $fields 0]]
        if {$net eq "NULL"} {
          error "no net [lindex $fields 0] to lay a wire on"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend nets [$net getName]
        set junctions [dict create]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
      }
      path {
        set layer [$tech findLayer [lindex $fields 0]]
        if {$layer eq "NULL"} {
          error "no layer [lindex $fields 0]"
        }
        $encoder newPath $layer [lindex $fields 1]
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $fields 0]] [lindex $fields 1]
      }
      point {
        lassign $fields x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $fields x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        set via [$tech findVia [lindex $fields 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $fields 0] in the technology"
        }
        dict set junctions [lindex $fields 1] [$encoder addTechVia $via]
      }
      via {
        set via [$block findVia [lindex $fields 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $fields 0] in the design"
        }
        dict set junctions [lindex $fields 1] [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$fields
      }
      iterm {
        set inst [$block findInst [lindex $fields 0]]
        if {$inst eq "NULL" || [$inst findITerm [lindex $fields 1]] eq "NULL"} {
          error "no pin [join $fields /]"
        }
        $encoder addITerm [$inst findITerm [lindex $fields 1]]
      }
      bterm {
        set bterm [$block findBTerm [lindex $fields 0]]
        if {$bterm eq "NULL"} {
          error "no port [lindex $fields 0]"
        }
        $encoder addBTerm $bterm
      }
      default {
        error "unread wire line: $line"
      }
    }
  }
  if {$encoder ne ""} {
    $encoder end
  }
  return $nets
}
