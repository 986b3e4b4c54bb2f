# Antenna diodes at the macros, for the stages from global routing on
# check_antennas takes a macro's pins from its LEF: it does not count the
# macro's own wire behind an input, and it counts the diffusion of a macro
# output on every layer, though that joins the net only on the pin's layer.
# Each macro input on a driven net, and each cell input that a macro output
# drives, therefore has an sg13g2_antennanp on its net beside it, which pins
# of the net that lie together share. Inputs tied to a constant take no
# diode: their tie cell stands beside them (flow/place.tcl), and its
# diffusion joins the net on Metal1. A pin whose net already has a diode
# within macro_diode_reach keeps that one, and a diode of the flow that
# serves none of its net's pins goes to one of them that has none. The
# global-route stage removes the diodes left serving no pin; the route repair
# stages keep them (flow/route_eco.tcl). Diodes are placed at their pins,
# outside the macro's halo, and left to the stage's legalization, routing and
# global_connect.

# A pin's diode stands outside the halo, and the legalizer moves a diode a few
# rows in the full channels (um). Pins of one net share a diode where each
# lies within macro_diode_share of it, as the inputs of two facing macros do
# across channel C; the rest of the reach is left to legalization.
set macro_diode_reach 40.0
set macro_diode_share 30.0
# flow diodes that serve no pin at the macros, for remove_stray_diodes
set stray_macro_diodes {}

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

proc is_flow_diode {inst} {
    global antenna_cell
    return [expr {[[$inst getMaster] getName] eq $antenna_cell && [string match *_diode_* [$inst getName]]}]
}

# the centre of a cell of this master at a location, in database units
proc cell_centre {master location} {
    lassign $location x y
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc add_macro_diodes {name} {
    global antenna_cell macro_diode_reach macro_diode_share stray_macro_diodes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $antenna_cell]
    set height [$master getHeight]
    set reach [expr {$macro_diode_reach * $dbu}]
    set share [expr {$macro_diode_share * $dbu}]
    set index 0
    while {[$block findInst ${name}_diode_$index] ne "NULL"} {
        incr index
    }
    set pins [macro_diode_pins]
    set by_net [dict create]
    foreach iterm $pins {
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set added 0
    set moved 0
    set kept 0
    set strays {}
    dict for {net_name net_pins} $by_net {
        set net [$block findNet $net_name]
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $antenna_cell} {
                lappend diodes $other
            }
        }
        # pins with a diode on their net within reach, and the diodes that
        # serve one
        set unserved {}
        set serving [dict create]
        foreach iterm $net_pins {
            lassign [$iterm getAvgXY] - px py
            set found 0
            foreach diode $diodes {
                lassign [$diode getAvgXY] - dx dy
                if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                    dict set serving [[$diode getInst] getName] 1
                    set found 1
                }
            }
            if {$found} {
                incr kept
            } else {
                lappend unserved $iterm
            }
        }
        # the net's flow diodes that serve none of its pins go to the pins
        # that have none, before any new diode
        set spare {}
        foreach diode $diodes {
            set inst [$diode getInst]
            if {![dict exists $serving [$inst getName]] && [is_flow_diode $inst]} {
                lappend spare $inst
            }
        }
        # one diode for each group of unserved pins that lie together
        while {[llength $unserved]} {
            set group [lrange $unserved 0 0]
            set locations [list [macro_diode_location [lindex $unserved 0] $height]]
            set rest {}
            foreach iterm [lrange $unserved 1 end] {
                set trial [concat $locations [list [macro_diode_location $iterm $height]]]
                set x [expr {round([tcl::mathop::+ {*}[lmap l $trial {lindex $l 0}]] / double([llength $trial]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap l $trial {lindex $l 1}]] / double([llength $trial]))}]
                lassign [cell_centre $master [list $x $y]] cx cy
                set fits 1
                foreach pin [concat $group [list $iterm]] {
                    lassign [$pin getAvgXY] - px py
                    if {abs($cx - $px) + abs($cy - $py) > $share} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    lappend group $iterm
                    set locations $trial
                } else {
                    lappend rest $iterm
                }
            }
            set unserved $rest
            set x [expr {round([tcl::mathop::+ {*}[lmap l $locations {lindex $l 0}]] / double([llength $locations]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap l $locations {lindex $l 1}]] / double([llength $locations]))}]
            if {[llength $spare]} {
                set diode [lindex $spare 0]
                set spare [lrange $spare 1 end]
                incr moved
            } else {
                set diode [odb::dbInst_create $block $master ${name}_diode_$index]
                incr index
                [$diode findITerm A] connect $net
                incr added
            }
            $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
            $diode setPlacementStatus PLACED
        }
        foreach inst $spare {
            lappend strays [$inst getName]
        }
    }
    # flow diodes on nets without a pin at the macros, left by repairs that
    # put a buffer between a macro and its loads
    foreach inst [$block getInsts] {
        if {![is_flow_diode $inst]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || ![dict exists $by_net [$net getName]]} {
            lappend strays [$inst getName]
        }
    }
    set stray_macro_diodes $strays
    puts "$name: [llength $pins] pins at the macros on [dict size $by_net] nets, $kept with a diode beside them,\
        $moved diodes moved to a pin, $added diodes added, [llength $strays] diodes serving no pin"
    return [expr {$added + $moved}]
}

# Removes the diodes that add_macro_diodes found serving no pin, and returns
# the names of their nets. The global-route stage calls it inside its
# incremental global route, before any detailed routing.
proc remove_stray_diodes {} {
    global stray_macro_diodes
    set block [ord::get_db_block]
    set nets {}
    foreach name $stray_macro_diodes {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
        odb::dbInst_destroy $inst
    }
    puts "stray macro diodes removed: [llength $stray_macro_diodes]"
    set stray_macro_diodes {}
    return [lsort -unique $nets]
}
