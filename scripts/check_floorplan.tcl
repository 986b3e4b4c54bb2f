source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set failures 0

proc result {item passed text} {
    global failures
    if {$passed} {
        puts [format "PASS %-12s %s" $item $text]
    } else {
        puts [format "FAIL %-12s %s" $item $text]
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlap {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set geometry [floorplan_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
puts [format "stage %s, core %.2f x %.2f um" $stage [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        lappend cells $inst
    }
}

# macros: slots, orientation, legality
set slot_of [dict create]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set found ""
    dict for {slot info} [dict get $geometry slot] {
        lassign $info slot_x slot_y
        if {abs($x - $slot_x) < 0.001 && abs($y - $slot_y) < 0.001} {
            set found $slot
        }
    }
    if {$found eq ""} {
        result macro 0 "$name at ($x, $y) is in no slot"
        continue
    }
    dict set slot_of $name $found
    set wanted [expr {[string match u_corr.* $name] ? "MX" : [lindex [dict get $geometry slot $found] 2]}]
    if {[$inst getOrient] ne $wanted} {
        result orientation 0 "$name in $found is [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        result macro 0 "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        result macro 0 "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        result macro 0 "$name is off the manufacturing grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set box [$b getBBox]
        if {[overlap [$a getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            result macro 0 "[$a getName] overlaps [$b getName]"
        }
    }
}
set used_slots [dict values $slot_of]
if {[llength [lsort -unique $used_slots]] != [llength $used_slots]} {
    result macro 0 "two macros share a slot"
}
foreach slot {W1 W2} {
    if {$slot in $used_slots} {
        result macro 0 "$slot must stay empty for the time-domain region"
    }
}
set corr [lsearch -all -inline -glob [dict keys $slot_of] u_corr.*]
if {[llength $corr] != 1 || [dict get $slot_of [lindex $corr 0]] ne "W3"} {
    result macro 0 "the correlator memory is not in W3"
}
set pilot_slot [dict create]
set data_slot [dict create]
set channel_b_top [dict get $geometry row 3]
set channel_b_bottom [expr {[dict get $geometry row 4] + $sram_height}]
dict for {name slot} $slot_of {
    if {[regexp {u_pilot_mem_([0-9]+)\.} $name -> index]} {
        dict set pilot_slot $index $slot
        lassign [dict get $geometry slot $slot] - - - - pin_y
        if {abs($pin_y - $channel_b_top) > 1.0 && abs($pin_y - $channel_b_bottom) > 1.0} {
            result macro 0 "pilot macro $index in $slot does not face channel B"
        }
    } elseif {[regexp {u_data_mem_([0-9]+)\.} $name -> index]} {
        dict set data_slot $index $slot
    }
}
result macro [expr {[llength $macros] == 16 && [dict size $pilot_slot] == 4 && [dict size $data_slot] == 11}] \
    "[llength $macros] macros: [dict size $pilot_slot] pilot, [dict size $data_slot] data, [llength $corr] correlator"

# Data macros lie as near their pilots as the slots allow: no two data
# macros of different pilots would come nearer by swapping slots.
set swaps 0
set total 0.0
if {[dict size $pilot_slot] == 4} {
    dict for {a slot_a} $data_slot {
        set pilot_a [dict get $pilot_slot [expr {min($a / 3, 3)}]]
        set total [expr {$total + [slot_distance $geometry $pilot_a $slot_a]}]
        dict for {b slot_b} $data_slot {
            set pilot_b [dict get $pilot_slot [expr {min($b / 3, 3)}]]
            if {$b <= $a || $pilot_a eq $pilot_b} continue
            set now [expr {[slot_distance $geometry $pilot_a $slot_a] + [slot_distance $geometry $pilot_b $slot_b]}]
            set swapped [expr {[slot_distance $geometry $pilot_a $slot_b] + [slot_distance $geometry $pilot_b $slot_a]}]
            if {$swapped < $now - 1.0} {
                result slots 0 "data macros $a and $b come [format %.0f [expr {$now - $swapped}]] um nearer their pilots swapped"
                incr swaps
            }
        }
    }
}
result slots [expr {[dict size $slot_of] == [llength $macros] && $swaps == 0}] \
    [format "%d of %d macros in slots, data to pilot %.0f um in all" [dict size $slot_of] [llength $macros] $total]

# Cells stand on rows, and so clear of keep-outs and on the rails, only once
# they are legalized.
set legalized [expr {$stage ni {4_global_place damaged}}]

# keep-outs
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set zones {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_dx || [$halo xMax] < $halo_dx ||
        [$halo yMin] < $halo_dy || [$halo yMax] < $halo_dy} {
        result keepout 0 "[$inst getName] has no keep-out of $halo_x by $halo_y um"
    }
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
        [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
}
set intruders 0
foreach inst $cells {
    if {!$legalized || [$inst getPlacementStatus] eq "NONE"} continue
    foreach zone $zones {
        if {[overlap [$inst getBBox] {*}$zone]} {
            incr intruders
            if {$intruders <= 5} {
                result keepout 0 "[$inst getName] lies in a macro keep-out"
            }
        }
    }
}
set row_intrusions 0
foreach row [$block getRows] {
    foreach zone $zones {
        if {[overlap [$row getBBox] {*}$zone]} {
            incr row_intrusions
            if {$row_intrusions <= 5} {
                result keepout 0 "row [$row getName] runs into a macro keep-out"
            }
        }
    }
}
result keepout [expr {$intruders == 0 && $row_intrusions == 0}] [format "%s rows and %s cells in keep-outs of %s by %s um%s" \
    $row_intrusions $intruders $halo_x $halo_y [expr {$legalized ? "" : ", cells from legalization on"}]]

# utilization
# Placed cell area over free area, where free area is the region less its
# macros, by each cell's centre.
set area_total 0.0
set region_area [dict create]
foreach region [dict keys [dict get $geometry region]] {
    dict set region_area $region 0.0
}
set unplaced 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area_total [expr {$area_total + $area}]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict for {region rectangles} [dict get $geometry region] {
        foreach rectangle $rectangles {
            lassign $rectangle x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict set region_area $region [expr {[dict get $region_area $region] + $area}]
            }
        }
    }
}
result placement [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]

# The ceiling holds at every stage, the floor from the clock tree on, since
# the limits count the tree and its repair.
set floor_applies [expr {$stage ni {4_global_place 5_place damaged}}]
proc within_limits {utilization} {
    global util_min util_max floor_applies
    return [expr {$utilization <= $util_max && (!$floor_applies || $utilization >= $util_min)}]
}

puts [format "%-14s %10s %10s %7s" region cells_um2 free_um2 util]
dict for {region rectangles} [dict get $geometry region] {
    set region_free 0.0
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set region_free [expr {$region_free + ($x1 - $x0) * ($y1 - $y0)}]
        foreach inst $macros {
            set box [$inst getBBox]
            set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
            set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
            if {$dx > 0 && $dy > 0} {
                set region_free [expr {$region_free - $dx * $dy}]
            }
        }
    }
    set area [dict get $region_area $region]
    set utilization [expr {$area / $region_free}]
    puts [format "%-14s %10.0f %10.0f %6.1f%%" $region $area $region_free [expr {100 * $utilization}]]
    # the gaps carry buses and the grid, and are not sized for cells
    if {$region ne "gaps"} {
        result utilization [within_limits $utilization] [format "%s at %.1f%%" $region [expr {100 * $utilization}]]
    }
}
set utilization [expr {$area_total / $free_area}]
puts [format "%-14s %10.0f %10.0f %6.1f%%" block $area_total $free_area [expr {100 * $utilization}]]
result utilization [within_limits $utilization] [format "block at %.1f%%, limits %.0f to %.0f%%%s" \
    [expr {100 * $utilization}] [expr {100 * $util_min}] [expr {100 * $util_max}] \
    [expr {$floor_applies ? "" : ", floor from the clock tree on"}]]

# pins by edge
proc pin_edge {box} {
    global die
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    return inside
}

set split [dict get $geometry split]
set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        result pins 0 "$name has [llength $bpins] pin shapes"
        incr misplaced
        continue
    }
    incr signal_pins
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [pin_edge $box]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -glob $name {
        tuner_* {
            set wanted west
            set placed [expr {$y >= [dict get $geometry row 2]}]
        }
        fft_smp_* - fft_window {
            set wanted north
            set placed [expr {$x < $split}]
        }
        fft_bin_* {
            set wanted north
            set placed [expr {$x >= $split}]
        }
        clk - rst_n {
            set wanted north
            set placed 1
        }
        eq_* {
            set wanted east
            set placed [expr {$y >= $channel_b_bottom && $y <= $channel_b_top}]
        }
        scan_* - test_mode {
            set wanted south
            set placed 0
            foreach gap [dict get $geometry gaps] {
                if {abs($x - $gap) <= $column_gap / 2} {
                    set placed 1
                }
            }
        }
        default {
            set wanted "no edge"
            set placed 0
        }
    }
    if {$edge ne $wanted || !$placed} {
        result pins 0 [format "%s is on the %s edge at (%.1f, %.1f), outside its stretch of the %s edge" \
            $name $edge $x $y $wanted]
        incr misplaced
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        result layers 0 "$name has its pin on [[$box getTechLayer] getName]"
    }
}
result pins [expr {$misplaced == 0}] "$signal_pins signal pins, $misplaced off their stretch of edge"

# supply pins, three at each of the north and south edges per rail
set core_width [expr {$core_x1 - $core_x0}]
set reach [expr {($grid_tm1_width + $grid_tm1_spacing) / $core_width}]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set taps {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend taps [list [pin_edge $box] [[$box getTechLayer] getName] [expr {($x - $core_x0) / $core_width}]]
            }
        }
    }
    set wanted {}
    foreach edge {north south} {
        foreach sixth $supply_tap_fractions {
            lappend wanted [list $edge $sixth]
        }
    }
    set matched 0
    foreach tap $taps {
        lassign $tap edge layer fraction
        foreach want $wanted {
            lassign $want want_edge sixth
            if {$edge eq $want_edge && $layer eq "TopMetal1" && abs($fraction - $sixth / 6.0) <= $reach} {
                incr matched
                set wanted [lsearch -all -inline -not -exact $wanted $want]
                break
            }
        }
    }
    result supply [expr {[llength $taps] == 6 && $matched == 6}] \
        "$net_name has [llength $taps] pins, $matched of 6 on TopMetal1 at the taps"
}

# supply connections
set unconnected 0
foreach inst [concat $cells $macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr unconnected
            if {$unconnected <= 5} {
                result supply 0 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
suppress_message PSM 38
suppress_message PSM 39
foreach net_name {VDD VSS} {
    set scope [expr {$legalized ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net $net_name {*}$scope} message]} {
        result supply 0 "$net_name grid: $message"
    }
}
result supply [expr {$unconnected == 0}] "$unconnected supply pins off their rail"

# routing layers
result layers [expr {$signal_layer_max eq "Metal5" && [$tech findLayer $signal_layer_min] ne "NULL"}] \
    "flow routes signals on $signal_layer_min to $signal_layer_max"
# dbWire has no shape list in Tcl, so each wire is walked path by path.
set high_wires 0
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
result layers [expr {$high_wires == 0}] "$high_wires signal wires above $signal_layer_max"

# scan chains
# Each chain is traced from its scan_in port through buffers, flops and
# lockup latches to its scan_out port.
set scan_masters [dict values $scan_map]
set scan_flops [dict create]
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    } elseif {[dict exists $scan_map $master]} {
        incr plain
    }
}

proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        switch -glob [[[$driver getInst] getMaster] getName] {
            sg13g2_slgcp_* {set net [[[$driver getInst] findITerm CLK] getNet]}
            sg13g2_buf_* - sg13g2_dlygate* {set net [[[$driver getInst] findITerm A] getNet]}
            default {break}
        }
    }
    return unknown
}

# scan inputs among a net's loads, through buffers, and the scan port it reaches
proc next_elements {net} {
    global lockup_cell
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$master eq $lockup_cell && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[next_elements $out]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc tied_high {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            return 1
        }
    }
    return 0
}

set lengths {}
set chain_faults 0
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        result scan 0 "scan_in\[$chain\] is missing"
        incr chain_faults
        continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set previous_clock ""
    set ended ""
    while {$net ne "NULL"} {
        set elements [next_elements $net]
        if {[llength $elements] != 1} {
            set after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]
            result scan 0 "chain $chain has [llength $elements] successors after $after"
            incr chain_faults
            break
        }
        lassign [lindex $elements 0] kind element
        if {$kind eq "port"} {
            set ended [$element getName]
            break
        }
        if {$kind eq "latch"} {
            if {$previous eq "" || [clock_root $element GATE_N] ne $previous_clock || ![tied_high $element]} {
                result scan 0 "lockup latch [$element getName] is not on the clock before it, or not tied out of reset"
                incr chain_faults
            }
            incr latches
            set previous_clock lockup
            set net [[$element findITerm Q] getNet]
            continue
        }
        set name [$element getName]
        if {[dict get $scan_flops $name]} {
            result scan 0 "$name is stitched twice"
            incr chain_faults
            break
        }
        dict set scan_flops $name 1
        set clock [clock_root $element CLK]
        if {$previous_clock ni {"" lockup} && $clock ne $previous_clock} {
            result scan 0 "chain $chain passes from $previous_clock to $clock at $name without a lockup latch"
            incr chain_faults
        }
        if {$previous_clock eq "lockup" && $clock eq [clock_root $previous CLK]} {
            result scan 0 "chain $chain has a lockup latch within $clock before $name"
            incr chain_faults
        }
        set previous $element
        set previous_clock $clock
        incr length
        set net [[$element findITerm Q] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        result scan 0 "chain $chain ends at [expr {$ended eq "" ? "no port" : $ended}]"
        incr chain_faults
    }
    if {$previous ne "" && [string match *stage1* [$previous getName]]} {
        result scan 0 "chain $chain ends on the synchronizer stage [$previous getName]"
        incr chain_faults
    }
    lappend lengths $length
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths 1000000]
result scan [expr {[llength $lengths] == $scan_chain_count && $chain_faults == 0 && $unstitched == 0 && $plain == 0 && $longest - $shortest <= 1}] \
    "[llength $lengths] chains of $shortest to $longest flops, $latches lockup latches, $unstitched scan flops and $plain plain flops outside them"

if {$legalized} {
    if {[catch {check_placement} message]} {
        result placement 0 "check_placement: $message"
    } else {
        result placement 1 "check_placement is clean"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
