# Instance names of the RTL that the placement scripts, reports and checks look for

namespace eval vdec_names {
  # Registers of an engine's adaptation loop: the bit pointer in its binary
  # and one-hot forms, and the limited previous values that pick the codebooks
  variable loop_registers {bit_pointer byte_select bit_select dc_limited run_limited level_limited}

  # Registers that feed the loop's codebook select, where revision B's rule
  # sits: the phase and the DC count
  variable loop_sources {phase dc_count}

  proc quote {text} {
    return [regsub -all {[][\\.*+?(){}^$|]} $text {\\&}]
  }

  # Engine instances, as the path prefix of their cells
  proc engines {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^(.*?u_engine[^/]*)/} [$inst getName] -> prefix] } {
        dict set found $prefix 1
      }
    }
    return [dict keys $found]
  }

  proc engine_index {prefix} {
    regexp {(\d+)} $prefix -> index
    return $index
  }

  proc loop_pattern {prefix} {
    variable loop_registers
    return "^[quote $prefix]/([join $loop_registers |])\[^/\]*\$"
  }

  proc loop_sources_pattern {prefix} {
    variable loop_sources
    return "^[quote $prefix]/([join $loop_sources |])\\W\[^/\]*\$"
  }

  proc registers_pattern {} {
    return {^u_regs/}
  }

  # Unit of a cell, for the floorplan's power map
  proc unit_of {name} {
    if { [regexp {^[^/]*engine[^/]*/} $name] } {
      regexp {(\d+)} $name -> index
      return engine$index
    }
    if { [regexp {^u_dispatch/} $name] } {
      return dispatch
    }
    if { [regexp {^u_(regs|reg_bridge)/} $name] } {
      return registers
    }
    return spine
  }

  # Base name with the first index that no instance or net has yet
  proc unused_name {base} {
    set block [ord::get_db_block]
    set index 0
    while { [$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL" } {
      incr index
    }
    return ${base}_$index
  }

  # First flop of a two-stage synchronizer
  proc first_stage_pattern {} {
    return {/stage1(\\\[\d+\\\])?\$}
  }
}
