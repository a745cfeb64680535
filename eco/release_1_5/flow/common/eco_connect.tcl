# Connection list of a metal-only ECO
# Each line of the list is one of
#   use   SPARE  PIN  NET  -- what it replaces
#   move  INST   PIN  NET  -- what it replaces
# A spare's input leaves its tie net, and its output drives a net that must
# have no driver yet. A moved pin leaves its net. A net named eco_* that does
# not exist is created. The procedure returns the nets whose pins changed.

proc zbp_eco_read_list {path} {
  set lines {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text eq ""} continue
    if {![regexp {^(use|move)\s+(\S+)\s+(\S+)\s+(\S+)\s+--\s+\S} $text -> kind inst pin net]} {
      utl::error FLW 1101 "$path line $number: not a connection: $line"
    }
    lappend lines [list $number $kind $inst $pin $net]
  }
  close $file
  if {![llength $lines]} {
    utl::error FLW 1102 "$path holds no connection"
  }
  return $lines
}

proc zbp_eco_connect {path} {
  set block [ord::get_db_block]
  set touched {}
  set used {}
  foreach line [zbp_eco_read_list $path] {
    lassign $line number kind inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 1103 "line $number: no instance $inst_name"
    }
    set spare [string match spare_* $inst_name]
    if {($kind eq "use") != $spare} {
      utl::error FLW 1104 "line $number: $kind names [expr {$spare ? {a spare} : {a cell that is no spare}}], $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1105 "line $number: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        utl::error FLW 1106 "line $number: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      utl::info FLW 1107 "created net $net_name"
    }

    # Free the pin from its old net
    set old [$iterm getNet]
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {$kind eq "use"} {
      if {$output && $old ne "NULL"} {
        utl::error FLW 1108 "line $number: spare output $inst_name/$pin is in use on [$old getName]"
      }
      if {!$output && ($old eq "NULL" || ![string match spare_*_tie_* [$old getName]])} {
        utl::error FLW 1109 "line $number: spare input $inst_name/$pin is not on a tie net"
      }
    }
    if {$output} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          utl::error FLW 1110 "line $number: $net_name is driven by [[$other getInst] getName] already"
        }
      }
    }
    foreach object [list $inst $net] {
      $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    if {$kind eq "use"} {
      lappend used $inst_name
    }
    utl::info FLW 1111 [format "line %d: %s %s/%s from %s to %s" $number $kind $inst_name $pin \
      [expr {$old eq "NULL" ? "nothing" : [$old getName]}] $net_name]
  }

  # Check that every touched net has one driver and a load
  set touched [lsort -unique $touched]
  foreach net $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    set ports [llength [$net getBTerms]]
    if {$loads == 0 && $drivers == 1 && [string match spare_*_tie_* [$net getName]]} {
      utl::info FLW 1114 "[$net getName] holds no spare input after the ECO"
      continue
    }
    if {$drivers + $ports == 0 || $drivers > 1 || $loads + $ports == 0} {
      utl::error FLW 1112 "[$net getName] has $drivers drivers, $loads loads and $ports ports after the ECO"
    }
  }
  utl::info FLW 1113 "[llength [lsort -unique $used]] spares used, [llength $touched] nets touched"
  return $touched
}
