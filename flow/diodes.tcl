# Antenna diodes at the macros, for the stages from global routing on
# check_antennas takes a macro's pins from its LEF: it does not count the
# macro's own wire behind an input, and it counts the diffusion of a macro
# output on every layer, though that joins the net only on the pin's layer.
# Each macro input on a driven net, and each cell input that a macro output
# drives, therefore gets an sg13g2_antennanp on its net beside it. Inputs tied
# to a constant take no diode: each has a tie cell of its own near the pin,
# whose diffusion joins the net on Metal1. A pin whose net already has a diode within
# macro_diode_reach keeps that one. New diodes are placed at the pin, outside
# the macro's halo, and left to the stage's legalization, routing and
# global_connect.

# A macro pin's diode stands outside the halo, and the legalizer moves a
# diode a few rows in the full channels (um).
set macro_diode_reach 40.0

proc macro_diode_pins {} {
    global tie_high tie_low antenna_cell
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set pins {}
    foreach macro [find_macros .] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties} continue
                lappend pins $iterm
            } elseif {$io eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $antenna_cell} continue
                    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                    if {[[$sink getMTerm] getSigType] in {POWER GROUND}} continue
                    lappend pins $sink
                }
            }
        }
    }
    return $pins
}

# where a pin's diode goes, in database units: beside a macro pin outside the
# halo on the pin's side, and on a cell's own origin
proc macro_diode_location {iterm height} {
    global halo_y
    set inst [$iterm getInst]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] - x y
    if {![[$inst getMaster] isBlock]} {
        return [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        return [list $x [expr {[$box yMin] - round($halo_y * $dbu) - $height}]]
    }
    return [list $x [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

proc add_macro_diodes {name} {
    global antenna_cell macro_diode_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $antenna_cell]
    set height [$master getHeight]
    set reach [expr {$macro_diode_reach * $dbu}]
    set index 0
    while {[$block findInst ${name}_diode_$index] ne "NULL"} {
        incr index
    }
    set pins [macro_diode_pins]
    set added 0
    set kept 0
    foreach iterm $pins {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] - px py
        set found 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $antenna_cell} continue
            lassign [$other getAvgXY] - dx dy
            if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                set found 1
                break
            }
        }
        if {$found} {
            incr kept
            continue
        }
        lassign [macro_diode_location $iterm $height] x y
        set diode [odb::dbInst_create $block $master ${name}_diode_$index]
        incr index
        [$diode findITerm A] connect $net
        $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
        $diode setPlacementStatus PLACED
        incr added
    }
    puts "$name: [llength $pins] pins at the macros, $kept with a diode beside them, $added diodes added"
    return $added
}
