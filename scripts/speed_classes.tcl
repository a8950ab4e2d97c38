source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LDC_STUDY_STAGE)
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Wires come from extraction where the stage has it, else from global routes, else from placement.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set wires extraction
} elseif {$stage eq "5_1_grt"} {
  read_guides $::env(RESULTS_DIR)/route.guide
  set wires global_routing
  estimate_parasitics -global_routing
} else {
  set wires placement
  estimate_parasitics -placement
}

report_opt_config

set block [ord::get_db_block]
set report [open $::env(LDC_STUDY_REPORT) w]
set period [expr {[get_property [get_clocks clk] period]}]
puts $report "stage $stage, core period [format %.1f $period] ps, wires from $wires"

proc ps {value} {
  format %.1f $value
}

# CELLS
# The population of the SLVT share: every standard cell but taps, fill and decap cells, without macros.
set cells 0
set slvt 0
set hold_cells 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
  }
  dict set masters [string map {\\ {}} [$inst getName]] [$master getName]
}
puts $report [format "cells %d, SLVT %d (%.2f%%), hold cells %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_cells]

# PATH CLASSES
# The first rule that a path matches names its class. Start and end are instance names, or port names.
set classes {
  crossing       "clock crossing bound"
  port           "port path, functional"
  scan_port      "port path, scan"
  sram_read      "SRAM read"
  sram_write     "SRAM write"
  gate_enable    "clock-gate enable"
  lookup         "lookup loop"
  sample_read    "patch-file sample read"
  patch_other    "patch file, other"
  sharpen_mult   "sharpening multiplier"
  sharpen_other  "sharpening, other"
  resampler      "resampler products"
  mesh           "mesh interpolation and stepping"
  other          "other"
}

source $::env(LDC_ROOT)/flow/path_classes.tcl

# Logic depth counts the cells between the launching register or port and the endpoint. Cell delay
# holds the launch arc, wire delay every net arc.
proc path_profile {path_end} {
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous_inst ""
  set previous_arrival ""
  set first ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst_name [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$inst_name ne "" && $inst_name eq $previous_inst} {
        set cell_delay [expr {$cell_delay + $step}]
        if {$first ne $inst_name} {
          incr depth
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    } else {
      set first $inst_name
    }
    set previous_inst $inst_name
    set previous_arrival $arrival
  }
  list $depth $cell_delay $wire_delay
}

# SETUP AT SS
# One path to every endpoint, failing or not, so that each class and unit shows its worst path.
set failing {}
set totals {}
set worst {}
set units {}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set failing_ends 0
set near {}
set near_ends 0
set near_margin [expr {0.05 * $period}]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set class [class_of $path_end]
  lassign [owner [get_property $path_end endpoint]] end_cell end
  set unit [expr {$end_cell eq "port" ? "ports" : [unit_of $end]}]
  set negative [expr {min($slack, 0.0)}]
  incr failing_ends [expr {$slack < 0}]
  dict incr failing $class [expr {$slack < 0}]
  dict incr near $class [expr {$slack < $near_margin}]
  incr near_ends [expr {$slack < $near_margin}]
  dict set totals $class [expr {[dict exists $totals $class] ? [dict get $totals $class] + $negative : $negative}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path_end]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack]
  }
  lassign [dict get $units $unit] count total least
  dict set units $unit [list [expr {$count + ($slack < 0)}] [expr {$total + $negative}] [expr {min($least, $slack)}]]
}

puts $report "setup at SS: WNS [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  TNS [ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, $failing_ends failing endpoints,\
  $near_ends under [ps $near_margin] ps"

puts $report "\nsetup at SS by class"
puts $report [format "%-32s %8s %10s %6s %10s %6s %9s %9s  %s" class failing "TNS (ps)" near "worst" depth "cell" "wire" \
  "worst path"]
foreach {class label} $classes {
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  set total [expr {[dict exists $totals $class] ? [dict get $totals $class] : 0.0}]
  set close [expr {[dict exists $near $class] ? [dict get $near $class] : 0}]
  if {![dict exists $worst $class]} {
    puts $report [format "%-32s %8d %10s %6d %10s" $label $count [ps $total] $close "no path"]
    continue
  }
  lassign [dict get $worst $class] slack path_end
  lassign [path_profile $path_end] depth cell_delay wire_delay
  lassign [owner [get_property $path_end startpoint]] -> start
  lassign [owner [get_property $path_end endpoint]] -> end
  puts $report [format "%-32s %8d %10s %6d %10s %6d %9s %9s  %s -> %s" $label $count [ps $total] $close [ps $slack] \
    $depth [ps $cell_delay] [ps $wire_delay] $start $end]
}

set paths [open $::env(LDC_STUDY_PATHS) w]
foreach {class label} $classes {
  if {![dict exists $worst $class]} continue
  set path_end [lindex [dict get $worst $class] 1]
  puts $paths "== $label"
  close $paths
  report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] -scenes slow \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $::env(LDC_STUDY_PATHS)
  set paths [open $::env(LDC_STUDY_PATHS) a]
}
close $paths

puts $report "\nsetup at SS by unit of the endpoint"
puts $report [format "%-20s %8s %10s %10s" unit failing "TNS (ps)" "WNS (ps)"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total least
  puts $report [format "%-20s %8d %10s %10s" $unit $count [ps $total] [ps $least]]
}

# HOLD
foreach scene {fast slow} {
  set hold_ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  set total 0.0
  set least 0.0
  foreach path_end $hold_ends {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    set least [expr {min($least, $slack)}]
  }
  set worst_hold [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] 0]
  lassign [owner [get_property $worst_hold startpoint]] -> start
  lassign [owner [get_property $worst_hold endpoint]] -> end
  puts $report "hold at $scene: worst [ps [get_property $worst_hold slack]] ps, TNS [ps $total] ps,\
    [llength $hold_ends] failing endpoints; worst path $start -> $end"
}

# RESIZED CELLS
# Each stage writes a table of its cells' masters and worst setup slacks, and compares itself with the
# table of the stage before. A cell counts as resized when its master changed, and as on a path that met
# when its worst slack at the stage before was not negative. The earlier slack is the one that the
# repair of this stage started from, as far as the stages' wire estimates agree.
set out [open $::env(LDC_STUDY_TABLE) w]
set written 0
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $masters $name]} continue
  set least ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set least [expr {$least eq "" ? $slack : min($least, $slack)}]
  }
  puts $out "$name\t[dict get $masters $name]\t[expr {$least eq "" ? "none" : $least}]"
  incr written
}
close $out
# Timing and database names must meet for every cell, or the counts below would quietly fall short.
if {$written != $cells} {
  error "cell table holds $written of $cells cells"
}

set previous $::env(LDC_STUDY_PREVIOUS)
if {$previous ne ""} {
  set margin [expr {0.05 * $period}]
  set counts [dict create resized 0 met 0 ample 0 up 0 down 0 to_slvt 0 to_slvt_met 0 to_lvt 0]
  set table [open $previous r]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master slack
    if {![dict exists $masters $name]} continue
    set now [dict get $masters $name]
    if {$now eq $master} continue
    set met [expr {$slack eq "none" || $slack >= 0}]
    dict incr counts resized
    dict incr counts met $met
    dict incr counts ample [expr {$slack eq "none" || $slack >= $margin}]
    set was_slvt [string match *_SL $master]
    set is_slvt [string match *_SL $now]
    if {$is_slvt && !$was_slvt} {
      dict incr counts to_slvt
      dict incr counts to_slvt_met $met
    } elseif {$was_slvt && !$is_slvt} {
      dict incr counts to_lvt
    } elseif {[regexp {x([0-9p]+)_} $master -> before] && [regexp {x([0-9p]+)_} $now -> after]} {
      dict incr counts [expr {[string map {p .} $after] > [string map {p .} $before] ? "up" : "down"}]
    }
  }
  close $table
  dict with counts {
    puts $report "cells resized since [regsub {^cells_} [file rootname [file tail $previous]] {}]: $resized, $met of them on paths that met\
      there and $ample with [ps $margin] ps or more; $to_slvt to SLVT ($to_slvt_met on paths that met), $to_lvt back\
      to LVT, $up sized up and $down down within their threshold"
  }
}

close $report
puts "speed classes written to $::env(LDC_STUDY_REPORT)"
