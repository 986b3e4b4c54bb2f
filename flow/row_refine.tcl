# macro row groups and their passages, in dbu
# Back-to-back rows form one group, because no cell fits between them. A net
# crosses a group only where every row that it spans is free.
proc macro_row_groups {block} {
    global row_refine_group_space
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set core_x1 [$core xMax]

    set spans [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }

    set rows {}
    foreach key [lsort -integer -index 0 [dict keys $spans]] {
        set row_spans [lsort -integer -index 0 [dict get $spans $key]]
        set passages {}
        set x $core_x0
        foreach span $row_spans {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend passages [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $core_x1} {
            lappend passages [list $x $core_x1]
        }
        lappend rows [dict create y0 [lindex $key 0] y1 [lindex $key 1] spans $row_spans passages $passages]
    }

    set groups {}
    set space [expr {round($row_refine_group_space * $dbu)}]
    foreach row $rows {
        if {[llength $groups] && [dict get $row y0] - [dict get [lindex $groups end] y1] < $space} {
            set group [lindex $groups end]
            dict set group y1 [dict get $row y1]
            dict lappend group rows $row
            lset groups end $group
        } else {
            lappend groups [dict create y0 [dict get $row y0] y1 [dict get $row y1] rows [list $row]]
        }
    }

    # solid: x ranges where every row of the group has a macro
    set result {}
    foreach group $groups {
        set solid [dict get [lindex [dict get $group rows] 0] spans]
        foreach row [lrange [dict get $group rows] 1 end] {
            set solid [intersect_intervals $solid [dict get $row spans]]
        }
        dict set group solid $solid
        lappend result $group
    }
    return $result
}

proc intersect_intervals {a b} {
    set result {}
    foreach first $a {
        lassign $first a0 a1
        foreach second $b {
            lassign $second b0 b1
            set lo [expr {max($a0, $b0)}]
            set hi [expr {min($a1, $b1)}]
            if {$lo < $hi} {
                lappend result [list $lo $hi]
            }
        }
    }
    return $result
}

proc inside_intervals {x intervals} {
    foreach interval $intervals {
        if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
            return 1
        }
    }
    return 0
}

# bands: core y ranges between groups, from south
proc row_bands {block groups} {
    set core [$block getCoreArea]
    set y [$core yMin]
    set bands {}
    foreach group $groups {
        lappend bands [list $y [dict get $group y0]]
        set y [dict get $group y1]
    }
    lappend bands [list $y [$core yMax]]
    return $bands
}

proc band_of {y bands} {
    set index 0
    foreach band $bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            return $index
        }
        incr index
    }
    return -1
}

# whether a net box spans a row of the group, and the passages free in
# every row it spans
proc crossed_passages {group y0 y1} {
    set passages {}
    set crossed 0
    foreach row [dict get $group rows] {
        if {$y0 < [dict get $row y0] && $y1 > [dict get $row y1]} {
            if {$crossed} {
                set passages [intersect_intervals $passages [dict get $row passages]]
            } else {
                set passages [dict get $row passages]
            }
            set crossed 1
        }
    }
    return [list $crossed $passages]
}

proc passage_distance {x0 x1 passages} {
    set best {}
    foreach passage $passages {
        lassign $passage p0 p1
        set distance [expr {max(0, $p0 - $x1, $x0 - $p1)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Routed length estimate of a pin set: its box, and twice the distance to
# the nearest passage for every group that the box crosses away from one.
proc crossing_cost {points} {
    upvar #0 row_refine_groups groups
    set first [lindex $points 0]
    lassign $first x0 y0
    set x1 $x0
    set y1 $y0
    foreach point [lrange $points 1 end] {
        lassign $point x y
        if {$x < $x0} {set x0 $x} elseif {$x > $x1} {set x1 $x}
        if {$y < $y0} {set y0 $y} elseif {$y > $y1} {set y1 $y}
    }
    set cost [expr {$x1 - $x0 + $y1 - $y0}]
    foreach group $groups {
        if {$y0 >= [dict get $group y1] || $y1 <= [dict get $group y0]} continue
        lassign [crossed_passages $group $y0 $y1] crossed passages
        if {!$crossed} continue
        set distance [passage_distance $x0 $x1 $passages]
        if {$distance ne ""} {
            set cost [expr {$cost + 2 * $distance}]
        }
    }
    return $cost
}

# pin positions, macro pins just outside their edge
proc row_pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set box [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - 1}]
        } else {
            set y [expr {[$box yMax] + 1}]
        }
        return [list $x $y]
    }
    return [inst_centre $inst]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK GATE_N A_CLK}} {
            return 1
        }
    }
    return 0
}

# Names of the clock network's nets: those that is_clock_net finds, and every
# net above them through the buffers, inverters, delay cells and clock gates
# that drive them. A buffer inserted on a clock net (a band drive, a delay
# line) gets a net that no sink pin marks.
proc clock_network_nets {block} {
    set clocks [dict create]
    set queue {}
    foreach net [$block getNets] {
        if {[is_clock_net $net]} {
            dict set clocks [$net getName] 1
            lappend queue $net
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
            set pin [expr {[regexp {gcp} $master] ? "CLK" : "A"}]
        } else {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set up [$iterm getNet]
        if {$up eq "NULL" || [dict exists $clocks [$up getName]]} continue
        dict set clocks [$up getName] 1
        lappend queue $up
    }
    return $clocks
}

# nets across bands, per row group and nearest passage
proc report_row_crossings {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [macro_row_groups $block]
    upvar #0 row_refine_groups global_groups
    set global_groups $groups
    set bands [row_bands $block $groups]
    # east of the first column: the second macro of the fullest row
    set fullest {}
    foreach group $groups {
        foreach row [dict get $group rows] {
            if {[llength [dict get $row spans]] > [llength $fullest]} {
                set fullest [dict get $row spans]
            }
        }
    }
    set east_start [lindex $fullest 1 0]

    set total 0
    set east 0
    set east_clock 0
    set detour_nets 0
    set detour_length 0
    array set per_group {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [row_pin_point $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend points [bterm_point $bterm]
        }
        if {[llength $points] < 2} continue
        set net_bands {}
        set x0 {}
        set x1 {}
        set y0 {}
        set y1 {}
        foreach point $points {
            lassign $point x y
            lappend net_bands [band_of $y $bands]
            if {$x0 eq "" || $x < $x0} {set x0 $x}
            if {$x1 eq "" || $x > $x1} {set x1 $x}
            if {$y0 eq "" || $y < $y0} {set y0 $y}
            if {$y1 eq "" || $y > $y1} {set y1 $y}
        }
        if {[llength [lsort -unique $net_bands]] < 2} continue
        incr total
        if {$x0 >= $east_start} {
            incr east
            if {[is_clock_net $net]} {
                incr east_clock
            }
        }
        set index 0
        set net_detour 0
        foreach group $groups {
            incr index
            lassign [crossed_passages $group $y0 $y1] crossed passages
            if {!$crossed} continue
            set best {}
            set label 0
            foreach passage $passages {
                incr label
                lassign $passage p0 p1
                set distance [expr {max(0, $p0 - $x1, $x0 - $p1)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $label
                }
            }
            if {$best eq ""} continue
            if {$best > 0} {
                incr per_group($index,detour)
                set net_detour [expr {$net_detour + 2 * $best}]
            }
            incr per_group($index,$nearest)
            incr per_group($index,all)
        }
        if {$net_detour > 0} {
            incr detour_nets
            incr detour_length $net_detour
        }
    }

    puts [format "%s: %d nets across bands, %d with every pin east of x %.1f (%d clock)" \
        $name $total $east [expr {$east_start / double($dbu)}] $east_clock]
    puts [format "%s: %d nets away from a passage, estimated detour %.0f um" \
        $name $detour_nets [expr {$detour_length / double($dbu)}]]
    set index 0
    foreach group $groups {
        incr index
        set line [format "%s: rows y %.1f to %.1f, %d nets across, %d away from a passage;" $name \
            [expr {[dict get $group y0] / double($dbu)}] [expr {[dict get $group y1] / double($dbu)}] \
            [expr {[info exists per_group($index,all)] ? $per_group($index,all) : 0}] \
            [expr {[info exists per_group($index,detour)] ? $per_group($index,detour) : 0}]]
        set passages [dict get [lindex [dict get $group rows] 0] passages]
        foreach row [lrange [dict get $group rows] 1 end] {
            set passages [intersect_intervals $passages [dict get $row passages]]
        }
        set label 0
        foreach passage $passages {
            incr label
            append line [format " x %.1f to %.1f: %d" \
                [expr {[lindex $passage 0] / double($dbu)}] [expr {[lindex $passage 1] / double($dbu)}] \
                [expr {[info exists per_group($index,$label)] ? $per_group($index,$label) : 0}]]
        }
        puts $line
    }
}

# cells across macro rows, best gain first
# Every accepted move lowers the summed cost of the nets, so the passes end.
proc refine_rows {name} {
    global row_refine_max_pins row_refine_min_gain row_refine_band_fill \
        row_refine_depth row_refine_shift row_refine_passes halo_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups [macro_row_groups $block]
    upvar #0 row_refine_groups global_groups
    set global_groups $groups
    set bands [row_bands $block $groups]
    set band_count [llength $bands]

    # free area of each band from its rows, and the cells in it
    set free [lrepeat $band_count 0.0]
    set used [lrepeat $band_count 0.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $bands]
        if {$band >= 0} {
            lset free $band [expr {[lindex $free $band] + double([$box dx]) * [$box dy]}]
        }
    }

    # A cell that drives a net of the clock network stays, and those nets
    # do not count: moving a band drive buffer away from its clock gate
    # (refine_rows cts_repair_design, 8 cells) left the gate driving 450 um.
    set clocks [clock_network_nets $block]
    array unset ::row_refine_position
    array unset ::row_refine_net_pins
    array unset ::row_refine_cell_nets
    upvar #0 row_refine_position position row_refine_net_pins net_pins row_refine_cell_nets cell_nets
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $bands]
        if {$band >= 0} {
            lset used $band [expr {[lindex $used $band] + double([$box getDX]) * [$box getDY]}]
        }
        if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} continue
        set movable 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $clocks [$net getName]]} {
                set movable 0
            }
        }
        if {$movable} {
            set position($inst) [inst_centre $inst]
            lappend cells $inst
        }
    }

    # nets that decide: signal nets of a few pins, without clocks
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$count < 2 || $count > $row_refine_max_pins || [dict exists $clocks [$net getName]]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists position($inst)]} {
                lappend pins [list cell $inst]
                lappend cell_nets($inst) $net
            } else {
                lappend pins [list fixed [row_pin_point $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list fixed [bterm_point $bterm]]
        }
        set net_pins($net) $pins
    }

    set depth [expr {round($row_refine_depth * $dbu)}]
    set halo [expr {round($halo_y * $dbu)}]
    set shift [expr {round($row_refine_shift * $dbu)}]
    set min_gain [expr {round($row_refine_min_gain * $dbu)}]
    set moved 0
    set moved_area 0.0
    set gained 0
    set refused 0
    for {set pass 1} {$pass <= $row_refine_passes} {incr pass} {
        set candidates {}
        foreach inst $cells {
            if {![info exists cell_nets($inst)]} continue
            set move [best_row_move $inst $groups $bands $core $depth $halo $shift]
            if {$move ne "" && [lindex $move 0] >= $min_gain} {
                lappend candidates [list [lindex $move 0] $inst]
            }
        }
        set pass_moves 0
        foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
            set inst [lindex $candidate 1]
            set move [best_row_move $inst $groups $bands $core $depth $halo $shift]
            if {$move eq ""} continue
            lassign $move gain target x y
            if {$gain < $min_gain} continue
            set box [$inst getBBox]
            set area [expr {double([$box getDX]) * [$box getDY]}]
            if {[lindex $used $target] + $area > $row_refine_band_fill * [lindex $free $target]} {
                incr refused
                continue
            }
            set source [band_of [lindex $position($inst) 1] $bands]
            lset used $source [expr {[lindex $used $source] - $area}]
            lset used $target [expr {[lindex $used $target] + $area}]
            set position($inst) [list $x $y]
            $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            incr moved
            incr pass_moves
            incr gained $gain
            set moved_area [expr {$moved_area + $area}]
        }
        if {$pass_moves == 0} break
    }
    set fill {}
    foreach band_used $used band_free $free {
        lappend fill [format "%.0f%%" [expr {$band_free > 0 ? 100.0 * $band_used / $band_free : 0}]]
    }
    puts [format "%s: %d cells (%.0f um2) moved across macro rows, estimated %.0f um shorter, %d refused by band fill (%s from south)" \
        $name $moved [expr {$moved_area / double($dbu) / $dbu}] [expr {$gained / double($dbu)}] $refused [join $fill " "]]
    return $moved
}

# best move across the row group above or below a cell
proc best_row_move {inst groups bands core depth halo shift} {
    upvar #0 row_refine_position position row_refine_net_pins net_pins row_refine_cell_nets cell_nets
    lassign $position($inst) x y
    set band [band_of $y $bands]
    if {$band < 0} {
        return {}
    }
    set before 0
    foreach net $cell_nets($inst) {
        incr before [net_cost $net $inst $x $y]
    }
    set box [$inst getBBox]
    set half_height [expr {[$box getDY] / 2}]
    set half_width [expr {[$box getDX] / 2}]
    set best {}
    foreach direction {-1 1} {
        set target [expr {$band + $direction}]
        if {$target < 0 || $target >= [llength $bands]} continue
        set group [lindex $groups [expr {$direction > 0 ? $band : $band - 1}]]
        if {![inside_intervals $x [dict get $group solid]]} continue
        lassign [lindex $bands $target] band_y0 band_y1
        if {$band_y1 - $band_y0 < 2 * ($halo + $depth)} continue
        if {$direction > 0} {
            set offset [expr {min($depth, max(0, [dict get $group y0] - $y - $half_height))}]
            set new_y [expr {$band_y0 + $halo + $offset + $half_height}]
        } else {
            set offset [expr {min($depth, max(0, $y - $half_height - [dict get $group y1]))}]
            set new_y [expr {$band_y1 - $halo - $offset - $half_height}]
        }

        # connections in the target band pull the cell along x
        set sum 0
        set count 0
        foreach net $cell_nets($inst) {
            foreach pin $net_pins($net) {
                lassign $pin kind value
                if {$kind eq "cell"} {
                    if {$value eq $inst} continue
                    set value $position($value)
                }
                if {[band_of [lindex $value 1] $bands] == $target} {
                    incr sum [lindex $value 0]
                    incr count
                }
            }
        }
        set choices [list $x]
        if {$count} {
            set pull [expr {$sum / $count - $x}]
            set pull [expr {max(-$shift, min($shift, $pull))}]
            set new_x [expr {max([$core xMin] + $half_width, min([$core xMax] - $half_width, $x + $pull))}]
            if {[inside_intervals $new_x [dict get $group solid]]} {
                lappend choices $new_x
            }
        }
        foreach new_x $choices {
            set after 0
            foreach net $cell_nets($inst) {
                incr after [net_cost $net $inst $new_x $new_y]
            }
            set gain [expr {$before - $after}]
            if {$best eq "" || $gain > [lindex $best 0]} {
                set best [list $gain $target $new_x $new_y]
            }
        }
    }
    return $best
}

proc net_cost {net inst x y} {
    upvar #0 row_refine_position position row_refine_net_pins net_pins
    set points {}
    foreach pin $net_pins($net) {
        lassign $pin kind value
        if {$kind eq "fixed"} {
            lappend points $value
        } elseif {$value eq $inst} {
            lappend points [list $x $y]
        } else {
            lappend points $position($value)
        }
    }
    return [crossing_cost $points]
}
