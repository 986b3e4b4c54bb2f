source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(INTEGRATION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc fail {message} {
    puts stderr "pin_tables: $message"
    exit 1
}

proc write_table {channel header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat %- $width s}] "  "]
    puts $channel $rule
    puts $channel [string trimright [format $format {*}$header]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [format $format {*}$row]]
    }
    puts $channel $rule
    puts $channel ""
}

proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

proc direction_of {bterm} {
    return [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [$bterm getIoType]]
}

# signal pins by group
set groups {tuner {} fft {} eq {} clock {} test {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "pin $name has [llength $bpins] shapes, expected one"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [edge_of $box]
    if {$edge in {west east}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pin [list $along $name [direction_of $bterm] [[$box getTechLayer] getName] $edge]
    switch -glob -- $name {
        clk - rst_n - tuner_clk - tuner_rst_n {dict lappend groups clock $pin}
        tuner_* {dict lappend groups tuner $pin}
        fft_* {dict lappend groups fft $pin}
        eq_* {dict lappend groups eq $pin}
        scan_* - test_mode {dict lappend groups test $pin}
        default {fail "pin $name belongs to no table"}
    }
}

proc edge_rows {pins} {
    set edges [lsort -unique [lmap pin $pins {lindex $pin 4}]]
    if {[llength $edges] != 1} {
        fail "pins [lmap pin $pins {lindex $pin 1}] lie on the edges $edges"
    }
    set rows {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin along name direction layer
        lappend rows [list "``$name``" $direction $layer [um $along]]
    }
    return [list [lindex $edges 0] $rows]
}

# macros, north to south and west to east
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set clock_box [[$inst findITerm A_CLK] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_edge [expr {[$clock_box yMin] > $middle ? "north" : "south"}]
    lappend macros [list [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] $pin_edge]
}
set macro_rows {}
foreach macro [lsort -integer -decreasing -index 3 [lsort -integer -index 2 $macros]] {
    lassign $macro name orient x y pin_edge
    lappend macro_rows [list "``$name``" $orient [um $x] [um $y] $pin_edge]
}

# supply taps
set tap_rows {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "no supply pin on $net_name"
    }
    set taps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend taps [list [edge_of $box] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}] \
                [[$box getTechLayer] getName]]
        }
    }
    foreach tap [lsort -index 0 -decreasing [lsort -integer -index 1 $taps]] {
        lassign $tap edge x0 x1 depth layer
        lappend tap_rows [list $net_name $edge $layer [um [expr {($x0 + $x1) / 2}]] [um $x0] [um $x1] [um $depth]]
    }
}

# scan chains
# A chain is followed from its scan_in port through the SCD pin of each flop
# and the D pin of each lockup latch. Hold repair put buffers and delay cells
# on the stitched nets, so the search passes through them.
proc scan_successor {net} {
    global lockup_cell
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set following {}
        foreach current $frontier {
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {$master eq $lockup_cell && $pin eq "D"} {
                    return [list latch $inst]
                }
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend following $output
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chain_rows {}
set chain_index 0
while {[set scan_in [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set flops 0
    set tuner_flops 0
    set latches 0
    set end ""
    while {1} {
        set step [scan_successor $net]
        if {![llength $step]} {
            fail "chain $chain_index breaks after $flops flops"
        }
        lassign $step kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "flop"} {
            incr flops
            if {[clock_port [$item findITerm CLK]] eq "tuner_clk"} {
                incr tuner_flops
            }
        } else {
            incr latches
        }
        set net [[$item findITerm Q] getNet]
        if {$flops > 100000} {
            fail "chain $chain_index does not end"
        }
    }
    lappend chain_rows [list $chain_index "``scan_in\[$chain_index\]``" "``$end``" $flops $tuner_flops $latches]
    incr chain_index
}
if {!$chain_index} {
    fail "no scan_in port"
}

# the file
set path $::env(INTEGRATION_RST)
set channel [open $path w]
puts $channel ".. Generated by make integration_tables (scripts/integration/pin_tables.tcl)."
puts $channel ".. Edit the script and run the target again, never this file."
puts $channel ""
set run [expr {$::env(INTEGRATION_RUN) ne "" ? "$::env(INTEGRATION_RUN)'s database" : "the database"}]
puts $channel "The tables in this section were generated by ``make integration_tables``\
    from $run ([file tail $::env(INTEGRATION_DB)], sha256 $::env(INTEGRATION_HASH)...). Offsets are in um from the die origin at the\
    south-west corner, to the centre of each pin, along its edge. The die is\
    [um [$die dx]] by [um [$die dy]] um."
puts $channel ""

dict for {group title} {
    tuner "Tuner"
    fft "FFT neighbor"
    eq "Equalizer"
} {
    lassign [edge_rows [dict get $groups $group]] edge rows
    set heading "$title, $edge edge"
    puts $channel $heading
    puts $channel [string repeat ~ [string length $heading]]
    puts $channel ""
    write_table $channel {pin direction layer "offset (um)"} $rows
}

set heading "Clocks and resets"
puts $channel $heading
puts $channel [string repeat ~ [string length $heading]]
puts $channel ""
set rows {}
foreach pin [lsort -index 1 [dict get $groups clock]] {
    lassign $pin along name direction layer edge
    lappend rows [list "``$name``" $direction $edge $layer [um $along]]
}
write_table $channel {pin direction edge layer "offset (um)"} $rows

lassign [edge_rows [dict get $groups test]] edge rows
set heading "Scan and test, $edge edge"
puts $channel $heading
puts $channel [string repeat ~ [string length $heading]]
puts $channel ""
write_table $channel {pin direction layer "offset (um)"} $rows

set heading "Scan chains"
puts $channel $heading
puts $channel [string repeat ~ [string length $heading]]
puts $channel ""
write_table $channel {chain "in" "out" "flops" "on tuner_clk" "lockup latches"} $chain_rows

set heading "Supply taps"
puts $channel $heading
puts $channel [string repeat ~ [string length $heading]]
puts $channel ""
write_table $channel {rail edge layer "centre (um)" "from (um)" "to (um)" "depth (um)"} $tap_rows

set heading "Macros"
puts $channel $heading
puts $channel [string repeat ~ [string length $heading]]
puts $channel ""
puts $channel "Positions are the lower-left corners of the placed macros, north to south and west to east."
puts $channel ""
write_table $channel {instance orientation "x (um)" "y (um)" "pin edge"} $macro_rows
close $channel
puts "pin tables written to $path"
