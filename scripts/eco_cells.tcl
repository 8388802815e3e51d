# Cells that an ECO added, moved, resized or removed, against the base database
#
#   VDEC_BASE_ODB=... VDEC_ECO_ODB=... [VDEC_ECO_LIMIT=300] openroad -no_splash -exit scripts/eco_cells.tcl
#
# Filler cells are left out, since the ECO takes them out and fills again.
# A cell counts as moved when its place or orientation changed, and as
# resized when only its master changed. Added, moved and removed cells
# together must stay within the limit; resized cells are listed beside them.

set limit [expr {[info exists ::env(VDEC_ECO_LIMIT)] ? $::env(VDEC_ECO_LIMIT) : 300}]
foreach name {VDEC_BASE_ODB VDEC_ECO_ODB} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL eco cells: $name is not set or names no file"
    exit 1
  }
}

proc cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set state {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $state
}

set base [cells $::env(VDEC_BASE_ODB)]
set eco [cells $::env(VDEC_ECO_ODB)]
if { [dict size $base] == 0 || [dict size $eco] == 0 } {
  puts "FAIL eco cells: a database holds no cells"
  exit 1
}

set added {}
set moved {}
set resized {}
set removed {}
dict for {name state} $eco {
  if { ![dict exists $base $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  lassign $state new_master new_location new_orient
  if { $location ne $new_location || $orient ne $new_orient } {
    lappend moved $name
  } elseif { $master ne $new_master } {
    lappend resized $name
  }
}
dict for {name state} $base {
  if { ![dict exists $eco $name] } {
    lappend removed $name
  }
}

foreach {label names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name [lrange [lsort $names] 0 19] {
    puts "$label $name"
  }
  if { [llength $names] > 20 } {
    puts "$label ... [expr {[llength $names] - 20}] more"
  }
}
set outside [lsearch -all -inline -not -glob [concat $moved $resized] gen_engine*]
puts "outside the engines: [llength $outside] moved or resized [lrange [lsort $outside] 0 19]"
set count [expr {[llength $added] + [llength $moved] + [llength $removed]}]
set summary "[llength $added] added, [llength $moved] moved, [llength $removed] removed ($count of at most $limit), [llength $resized] resized in place, [dict size $base] base cells"
if { $count > $limit } {
  puts "FAIL eco cells: $summary"
  exit 1
}
puts "PASS eco cells: $summary"
