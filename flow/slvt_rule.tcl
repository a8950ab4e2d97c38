# SLVT RULE
# The timing study found four classes that gain from SLVT: the lookup loop, the enables of the tags' clock
# gates, the resampler products and the mesh interpolation. On the routed layout and its extraction, each
# endpoint of those classes whose worst setup slack at SS is under LDC_SLVT_NEAR_PCT percent of the core
# period gets every LVT logic cell of its worst path swapped for the SLVT cell of the same function and
# size. Registers, clock gates, clock-tree and hold cells, port buffers and spares keep their masters. The
# two cells share footprint and pins, so no wire moves. Rounds repeat while a near endpoint of the classes
# still has an LVT logic cell on its worst path, up to LDC_SLVT_ROUNDS. Every swap is written to
# LDC_SLVT_TABLE with the class and slack that chose it.
source $::env(LDC_ROOT)/flow/path_classes.tcl

set slvt_classes {lookup gate_enable resampler mesh}
set period [get_property [get_clocks clk] period]
set near [expr {$::env(LDC_SLVT_NEAR_PCT) / 100.0 * $period}]
set rounds $::env(LDC_SLVT_ROUNDS)
set db [ord::get_db]
set kept {^(hold[0-9]+|port_buffer.*|spare_.*|sram_clock_buffer.*|clkbuf.*|clkload.*|TAP.*|FILLER.*|DECAP.*)$}
set table [open $::env(LDC_SLVT_TABLE) w]
puts $table "round\tinstance\tfrom\tto\tclass\tendpoint\tslack_ps"
set total 0

for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $near]
  set swapped 0
  set chosen 0
  foreach path_end $ends {
    set class [class_of $path_end]
    if {$class ni $slvt_classes} continue
    lassign [owner [get_property $path_end endpoint]] end_cell end
    # Of the clock gates, only the tags' gates.
    if {$class eq "gate_enable" && ![string match *g_tag* $end]} continue
    incr chosen
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "SLVT rule: no instance $name in the database"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> function]} continue
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|HB)} $master] || [regexp $kept $name]} continue
      set twin [$db findMaster ${function}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        error "SLVT rule: $master has no SLVT twin"
      }
      $inst swapMaster $twin
      puts $table "$round\t$name\t$master\t[$twin getName]\t$class\t$end\t[format %.1f $slack]"
      incr swapped
    }
  }
  puts "SLVT rule round $round: $chosen near endpoints of the classes under [format %.1f $near] ps, $swapped cells swapped"
  incr total $swapped
  if {!$swapped} break
}
close $table
puts "SLVT rule: $total cells swapped to SLVT"
