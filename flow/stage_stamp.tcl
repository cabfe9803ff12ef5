package require sha256

lassign $argv results logs action target
set root [file dirname [file dirname [file normalize [info script]]]]
set stamps [file join $results stamps]

# stages in flow order: what each reads from the repository, the flow.mk settings it is given, and its results in
# the order ORFS's make rules build them; a stage's stamp also covers the stamp of the stage before it
# 2_1_floorplan.sdc and 5_1_grt.sdc are left out: ORFS has no rule for them, so once removed a dry run cannot go on
set stages {
  synth {
    inputs {rtl/* constraints/derrick_mhx_func.sdc flow/config.mk flow/synth.tcl}
    settings {DONT_USE_CELLS}
    results {clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc}
  }
  floorplan {
    inputs {flow/scan_swap.tcl flow/pins.tcl flow/link_pin_order.txt flow/floorplan.tcl flow/pdn.tcl}
    settings {}
    results {2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb
      2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc}
  }
  place {
    inputs {flow/port_registers.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/place_repair.tcl}
    settings {}
    results {3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb
      3_place.odb 3_place.sdc}
  }
  cts {
    inputs {flow/clock_prepare.tcl flow/post_cts.tcl flow/clock_finish.tcl flow/scan_reorder.tcl}
    settings {CORNERS}
    results {4_1_cts.odb 4_cts.odb 4_cts.sdc}
  }
  grt {
    inputs {flow/global_route_pre.tcl}
    settings {}
    results {5_1_grt.odb}
  }
  route {
    inputs {}
    settings {}
    results {5_2_route_pre_eco.odb}
  }
  eco {
    inputs {flow/eco.tcl flow/eco_apply.tcl}
    settings {}
    results {5_2_route.odb}
  }
  finish {
    inputs {}
    settings {}
    results {5_3_fillcell.odb 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc logs/6_report.log
      6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds}
  }
}

if {!($action eq "adopt" || ($action in {check preview write} && [dict exists $stages $target]))} {
  error "usage: stage_stamp.tcl RESULTS LOGS check|preview|write STAGE, or RESULTS LOGS adopt"
}

# every hook script that flow/config.mk names must be in a stage's inputs
set config [open [file join $root flow/config.mk]]
set hooks [regexp -all -inline {\$\(FLOW_DIR\)/(\S+)} [read $config]]
close $config
foreach {match hook} $hooks {
  set known 0
  dict for {stage spec} $stages {
    if {"flow/$hook" in [dict get $spec inputs]} {
      set known 1
    }
  }
  if {!$known} {
    error "flow/config.mk names flow/$hook, which no stage of flow/stage_stamp.tcl reads"
  }
}

proc result_paths {stage} {
  global stages results logs
  set paths {}
  foreach name [dict get $stages $stage results] {
    if {[string match logs/* $name]} {
      lappend paths [file join $logs [string range $name 5 end]]
    } else {
      lappend paths [file join $results $name]
    }
  }
  return $paths
}

proc missing_results {stage} {
  set missing {}
  foreach path [result_paths $stage] {
    if {![file exists $path]} {
      lappend missing [file tail $path]
    }
  }
  return $missing
}

proc stored {stage extension} {
  global stamps
  set path [file join $stamps $stage.$extension]
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the settings file is hashed without its comments, so that a changed note reruns nothing
proc file_hash {file} {
  global root
  if {$file ne "flow/config.mk"} {
    return [sha2::sha256 -hex -filename [file join $root $file]]
  }
  set handle [open [file join $root $file]]
  set settings {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend settings $line
  }
  close $handle
  return [sha2::sha256 -hex [join $settings \n]]
}

# manifests and stamps
set previous none
foreach {stage spec} $stages {
  set manifest "stage $stage\nprevious $previous\n"
  foreach pattern [dict get $spec inputs] {
    foreach file [lsort [glob -directory $root -tails $pattern]] {
      append manifest "[file_hash $file] $file\n"
    }
  }
  foreach setting [dict get $spec settings] {
    append manifest "$setting=$::env($setting)\n"
  }
  set previous [sha2::sha256 -hex $manifest]
  dict set manifests $stage $manifest
  dict set computed $stage $previous
  if {$stage eq $target} break
}

proc write_stamp {stage} {
  global stamps manifests computed
  file mkdir $stamps
  set file [open [file join $stamps $stage.inputs] w]
  puts -nonewline $file [dict get $manifests $stage]
  close $file
  set file [open [file join $stamps $stage.sha256] w]
  puts $file [dict get $computed $stage]
  close $file
}

# why a stage runs again, or empty when it is kept
proc rerun_reason {stage} {
  global computed manifests
  set missing [missing_results $stage]
  if {$missing ne ""} {
    return "results missing ([join $missing {, }])"
  }
  set stamp [string trim [stored $stage sha256]]
  if {$stamp eq ""} {
    return "no stamp"
  }
  if {$stamp eq [dict get $computed $stage]} {
    return ""
  }
  set old [split [stored $stage inputs] \n]
  set changed {}
  foreach line [split [dict get $manifests $stage] \n] {
    if {$line in $old} continue
    switch -glob -- $line {
      "previous *" {lappend changed "an earlier stage"}
      "*=*" {lappend changed [lindex [split $line =] 0]}
      default {lappend changed [lindex $line 1]}
    }
  }
  return "[join [lsort -unique $changed] {, }] changed"
}

switch -- $action {
  check - preview {
    # a stage is kept only when every stage up to it is
    set reason ""
    dict for {stage spec} $computed {
      set reason [rerun_reason $stage]
      if {$reason ne ""} {
        if {$stage ne $target} {
          set reason "$stage runs again"
        }
        break
      }
    }
    if {$reason eq ""} {
      exec touch {*}[result_paths $target]
      puts "stamp $target: unchanged, results kept"
    } elseif {$action eq "preview"} {
      puts "stamp $target: $reason, would run again"
    } else {
      file delete {*}[result_paths $target]
      set later 0
      foreach stage [dict keys $stages] {
        if {$stage eq $target} {
          set later 1
        }
        if {$later} {
          file delete [file join $stamps $stage.sha256] [file join $stamps $stage.inputs]
        }
      }
      puts "stamp $target: $reason, results removed"
    }
  }
  write {
    set missing [missing_results $target]
    if {$missing ne ""} {
      error "$target: results missing ([join $missing {, }]), no stamp written"
    }
    write_stamp $target
  }
  adopt {
    # results count as built from this checkout when each stage's are no older than the stage before
    set newest 0
    set adopted 1
    foreach stage [dict keys $stages] {
      set reason ""
      set missing [missing_results $stage]
      if {$missing ne ""} {
        set reason "results missing ([join $missing {, }])"
      } else {
        set times [lmap path [result_paths $stage] {file mtime $path}]
        if {[tcl::mathfunc::min {*}$times] < $newest} {
          set reason "results older than those of the stage before"
        }
        set newest [tcl::mathfunc::max {*}$times]
      }
      if {$adopted && $reason eq ""} {
        write_stamp $stage
        puts "stamp $stage: adopted"
        continue
      }
      if {$adopted} {
        puts "stamp $stage: $reason, not adopted; this and later stages run again"
      }
      set adopted 0
      file delete [file join $stamps $stage.sha256] [file join $stamps $stage.inputs]
    }
  }
}
