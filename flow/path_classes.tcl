# PATH CLASSES
# The classes of the timing study, shared by its class reports and the layout's SLVT rule. The first rule
# that a path matches names its class. Start and end are instance names, or port names.
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [get_cells -of_objects $pin]
  list [get_property $inst ref_name] [get_full_name $inst]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

proc class_of {path_end} {
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  lassign [owner [get_property $path_end startpoint]] start_cell start
  lassign [owner [get_property $path_end endpoint]] end_cell end
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {$start_cell eq "port" || $end_cell eq "port"} {
    if {[string match scan_* $start] || [string match scan_* $end]} {
      return scan_port
    }
    return port
  }
  if {[string match fake* $start_cell]} {
    return sram_read
  }
  if {[string match fake* $end_cell]} {
    return sram_write
  }
  if {[string match ICG* $end_cell]} {
    return gate_enable
  }
  if {[string match u_patch_file.* $end]} {
    if {[regexp {^u_patch_file\.(u_lookup\.|head|back|credits|pair_ready|window_low_prev)} $start]} {
      return lookup
    }
    if {[string match u_patch_file.sample* $end]} {
      return sample_read
    }
    return patch_other
  }
  if {[string match u_sharpen.* $end]} {
    if {[string match u_sharpen.p1_product* $end] || [string match u_sharpen.gain* $start]} {
      return sharpen_mult
    }
    return sharpen_other
  }
  if {[string match u_resampler* $end]} {
    return resampler
  }
  if {[string match u_mesh.* $end]} {
    return mesh
  }
  return other
}
