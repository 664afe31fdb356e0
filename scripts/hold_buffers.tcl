# Standard-cell area by kind at each level, hold buffers apart
proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

set pattern [require HOLD_NAME_PATTERN]
set out [require HOLD_OUT]
file mkdir $out
set table [open $out/areas.tsv w]
puts $table "level\tkind\tcells\tarea_um2"

foreach {level path} [require HOLD_ODBS] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set areas [dict create]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match BLOCK* $type]} {
      set kind macro
    } elseif {[string match PAD* $type] || [string match COVER* $type] || [string match RING $type]} {
      set kind pad
    } elseif {[string match *decap* [$master getName]]} {
      set kind decap
    } elseif {$type eq "CORE_SPACER"} {
      set kind fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set kind tap
    } elseif {[regexp $pattern [$inst getName]]} {
      set kind hold
    } else {
      set kind logic
    }
    dict incr cells $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  }

  dict for {kind count} $cells {
    puts $table "$level\t$kind\t$count\t[format %.2f [dict get $areas $kind]]"
  }
  odb::dbDatabase_destroy $db
}
close $table
