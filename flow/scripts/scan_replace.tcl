# Scan replacement: every flop becomes its mux-D scan twin, and every clock gate's SCE moves to scan_en
#
# We swap here, ahead of placement, so that the placer and the utilization
# see the scan flops. The chains and the scan enable tree are built by
# location after global placement (post_global_place.tcl). Each flop keeps
# its name, and its SCD and SCE stay open until then, because repair in the
# timing-driven placement spends most of an hour on Steiner trees of a
# 15,000-pin scan enable net.

namespace eval vdec_scan {
  variable library sky130_fd_sc_hd__

  # Connections of an instance as {pin net} pairs
  proc connections {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$iterm isSpecial] } {
        lappend found [[$iterm getMTerm] getName] $net
      }
    }
    return $found
  }

  # Delete a tie cell that now drives nothing
  proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        return
      }
      foreach load [$net getITerms] {
        if { $load ne $iterm } {
          return
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }

  proc replace {} {
    variable library
    set block [ord::get_db_block]
    set db [ord::get_db]

    set scan_port [$block findBTerm scan_en]
    if { $scan_port eq "NULL" } {
      error "scan: the design has no scan_en port"
    }
    set scan_enable [$scan_port getNet]

    set flops 0
    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]

      # Clock gates: SCE onto scan_en
      if { [string match ${library}sdlclkp_* $master] } {
        set sce [$inst findITerm SCE]
        set old [$sce getNet]
        if { $old ne $scan_enable } {
          if { $old ne "NULL" } {
            foreach driver [$old getITerms] {
              if { [$driver isOutputSignal] } {
                lappend ties [$driver getInst]
              }
            }
            $sce disconnect
          }
          $sce connect $scan_enable
          incr gates
        }
        continue
      }

      # Flops: swap for the scan twin of the same drive
      if { ![regexp "^${library}(e?df\[a-z\]+_\\d+)$" $master -> flavour] } {
        continue
      }
      if { [string match *n_* $flavour] } {
        error "scan: [$inst getName] is a falling-edge flop ($master), which the chains do not handle"
      }
      set twin [$db findMaster ${library}s$flavour]
      if { $twin eq "NULL" } {
        error "scan: no scan twin for $master"
      }
      set name [$inst getName]
      set wiring [connections $inst]
      set location [$inst getLocation]
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $twin $name]
      $scan setLocation {*}$location
      foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
      }
      incr flops
    }

    foreach tie [lsort -unique $ties] {
      remove_if_unloaded $tie
    }
    utl::info FLW 901 "Scan replacement: $flops flops swapped, $gates clock gate enables moved to scan_en."
  }
}

vdec_scan::replace
