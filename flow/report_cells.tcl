# databases in flow order
if {![info exists ::env(CELLS_DBS)] || [llength $::env(CELLS_DBS)] == 0} {
  utl::error FLW 1020 "CELLS_DBS names no database"
}
set out stdout
if {[info exists ::env(CELLS_OUT)]} {
  set out [open $::env(CELLS_OUT) w]
}

set groups {clock hold buffer inverter clock_gate logic flop macro fill_tap}
set labels {
  clock "clock buffers and inverters" hold "hold and delay buffers" buffer "other buffers" inverter "other inverters"
  clock_gate "clock gates" logic "logic" flop "flops and latches" macro "macros" fill_tap "fill, decap and tap"
}

proc clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc group_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return fill_tap }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^HB} $name] || [string match hold* [$inst getName]]} { return hold }
  if {[regexp {^(BUF|INV|CKINV)} $name]} {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[string match clk* [$inst getName]] || [string match delay* [$inst getName]] \
        || ($input ne "NULL" && [clock_net [$input getNet]]) || ($output ne "NULL" && [clock_net [$output getNet]])} {
      return clock
    }
    return [expr {[string match BUF* $name] ? "buffer" : "inverter"}]
  }
  return logic
}

# names the flow gives: hold1234 -> hold, clkbuf_leaf_21_clk -> clkbuf; netlist names keep their hierarchy
proc name_kind {name} {
  if {[regexp {[.$\\]} $name] || [regexp {^_\d+_$} $name]} { return "(netlist name)" }
  if {[regexp {^[A-Za-z]+} $name kind]} { return $kind }
  return "(other)"
}

# what a new buffer finally drives, through other new buffers
proc endpoints {inst added} {
  set found {}
  set queue [list $inst]
  set depth 0
  set buffers 0
  while {[llength $queue] && $depth < 64} {
    incr buffers [llength $queue]
    set next {}
    foreach cell $queue {
      set output [$cell findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set load [$sink getInst]
        if {[dict exists $added [$load getName]] && [$load findITerm Y] ne "NULL"} {
          lappend next $load
        } else {
          set family [regsub {x[0-9p]+_ASAP7.*$} [[$load getMaster] getName] ""]
          if {[[$load getMaster] isBlock]} { set family macro }
          lappend found "$family/[[$sink getMTerm] getName]"
        }
      }
      foreach port [[$output getNet] getBTerms] {
        lappend found "port"
      }
    }
    set queue $next
    incr depth
  }
  return [list $found $buffers]
}

# the driver of a net: a port, a flow buffer by its name, or a cell family and pin
proc driver_kind {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "(none)" }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port" }
    }
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    set kind [name_kind [$inst getName]]
    if {$kind ne "(netlist name)"} { return "$kind buffer" }
    if {[[$inst getMaster] isBlock]} { return "macro/[[$other getMTerm] getName]" }
    return "[regsub {x[0-9p]+_ASAP7.*$} [[$inst getMaster] getName] ""]/[[$other getMTerm] getName]"
  }
  return "(no driver)"
}

proc increment {dictionary_name key {amount 1}} {
  upvar $dictionary_name dictionary
  dict incr dictionary $key $amount
}

set previous_names {}
set previous_label ""
foreach path $::env(CELLS_DBS) {
  if {![file exists $path]} {
    utl::error FLW 1021 "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set label [file tail $path]

  set count [dict create]
  set masters [dict create]
  set names [dict create]
  foreach inst [$block getInsts] {
    set group [group_of $inst]
    increment count $group
    increment masters "$group [[$inst getMaster] getName]"
    dict set names [$inst getName] $group
  }

  puts $out "$label: [dict size $names] instances"
  foreach group $groups {
    puts $out [format "  %-30s %8d" [dict get $labels $group] [expr {[dict exists $count $group] ? [dict get $count $group] : 0}]]
  }
  puts $out "  masters by group, largest ten of each:"
  foreach group $groups {
    set rows {}
    dict for {key number} $masters {
      if {[lindex $key 0] eq $group} { lappend rows [list [lindex $key 1] $number] }
    }
    set rows [lsort -integer -decreasing -index 1 $rows]
    if {[llength $rows] == 0} continue
    puts $out "    [dict get $labels $group]: [join [lmap row [lrange $rows 0 9] { join $row " " }] ", "]"
  }

  # against the database before it
  if {$previous_label ne ""} {
    set added [dict create]
    set removed [dict create]
    dict for {name group} $names {
      if {![dict exists $previous_names $name]} { dict set added $name $group }
    }
    dict for {name group} $previous_names {
      if {![dict exists $names $name]} { dict set removed $name $group }
    }
    puts $out "\n$previous_label to $label: [dict size $added] instances added, [dict size $removed] removed"

    set by_kind [dict create]
    dict for {name group} $added {
      increment by_kind "$group [name_kind $name]"
    }
    puts $out "  added, by group and instance name:"
    foreach row [lsort -integer -decreasing -index 1 [lmap {key number} $by_kind { list $key $number }]] {
      lassign $row key number
      puts $out [format "    %-30s %-22s %8d" [dict get $labels [lindex $key 0]] [lindex $key 1] $number]
    }
    set by_kind [dict create]
    dict for {name group} $removed {
      increment by_kind "$group [name_kind $name]"
    }
    puts $out "  removed, by group and instance name:"
    foreach row [lsort -integer -decreasing -index 1 [lmap {key number} $by_kind { list $key $number }]] {
      lassign $row key number
      puts $out [format "    %-30s %-22s %8d" [dict get $labels [lindex $key 0]] [lindex $key 1] $number]
    }

    # where the added buffers end, counted once for each endpoint pin
    set reached [dict create]
    set depth [dict create]
    set sources [dict create]
    set source_buffers [dict create]
    dict for {name group} $added {
      if {$group ni {hold buffer inverter}} continue
      set inst [$block findInst $name]
      set driver_new 0
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} { set driver_new 1 }
        }
      }
      if {$driver_new} continue
      set source [list $group [driver_kind $input]]
      lassign [endpoints $inst $added] pins buffers
      increment sources $source
      increment source_buffers $source $buffers
      foreach pin $pins {
        increment reached "$group $pin"
      }
      increment depth "$group $buffers"
    }
    puts $out "  added buffers: endpoint pins reached from each tree of new buffers, by the group of its first buffer"
    foreach row [lsort -integer -decreasing -index 1 [lmap {key number} $reached { list $key $number }]] {
      lassign $row key number
      if {$number < 5} continue
      puts $out [format "    %-30s %-22s %8d" [dict get $labels [lindex $key 0]] [lindex $key 1] $number]
    }
    puts $out "  added buffers: trees of new buffers and the buffers in them, by what drives the first"
    foreach row [lsort -integer -decreasing -index 1 [lmap {key number} $sources { list $key $number }]] {
      lassign $row key number
      if {$number < 5} continue
      puts $out [format "    %-30s %-22s %8d trees %8d buffers" [dict get $labels [lindex $key 0]] [lindex $key 1] $number \
        [dict get $source_buffers $key]]
    }
    puts $out "  added buffers: trees of new buffers by their size in buffers"
    foreach row [lsort -integer -index 1 [lsort -index 0 [lmap {key number} $depth { list [lindex $key 0] [lindex $key 1] $number }]]] {
      lassign $row group size number
      puts $out [format "    %-30s %4d buffers %8d" [dict get $labels $group] $size $number]
    }
  }

  set previous_names $names
  set previous_label $label
  odb::dbDatabase_destroy $db
  puts $out ""
}

if {$out ne "stdout"} { close $out }
