# Hold buffer count

# repair_timing -hold names every buffer it inserts hold<N>
set hold_name {^hold[0-9]+$}
set hold_masters {sg13g2_dlygate* sg13g2_buf*}

# Tell whether a master counts as cell area
proc is_logic {master} {
  if {[$master isBlock] || [$master isFiller] || [$master isPad] || [$master isEndCap]} {
    return 0
  }
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count cells, hold buffers and other delay cells
proc measure_hold_buffers {block} {
  global hold_name hold_masters
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set result [dict create cells 0 cell_area 0.0 hold 0 hold_area 0.0 other_delay 0 other_delay_area 0.0 \
    odd {} by_master {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    dict incr result cells
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    if {[regexp $hold_name [$inst getName]]} {
      if {[matches_any $master_name $hold_masters]} {
        dict incr result hold
        dict set result hold_area [expr {[dict get $result hold_area] + $area}]
        dict set result by_master $master_name [expr {[dict exists $result by_master $master_name] ? [dict get $result by_master $master_name] + 1 : 1}]
      } else {
        dict lappend result odd "[$inst getName] ($master_name)"
      }
    } elseif {[string match sg13g2_dlygate* $master_name]} {
      dict incr result other_delay
      dict set result other_delay_area [expr {[dict get $result other_delay_area] + $area}]
    }
  }
  return $result
}
