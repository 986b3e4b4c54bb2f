source [file join [file dirname [info script]] ../../flow/settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set failed 0

proc fail {item message} {
    global failed
    puts "FAIL $item $message"
    set failed 1
}

proc compare {item found expected} {
    set missing {}
    set extra {}
    foreach name $expected {
        if {$name ni $found} {
            lappend missing $name
        }
    }
    foreach name $found {
        if {$name ni $expected} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail $item "lacks the ports {$missing}"
    }
    if {[llength $extra]} {
        fail $item "has ports that the netlist lacks {$extra}"
    }
}

set file [open $check_dir/ports.txt]
set ports [split [string trim [read $file]] \n]
close $file

# abstract of the block as a macro
read_lef $tech_lef
read_lef $views_dir/$top.lef
read_verilog [file join [file dirname [info script]] wrapper.v]
link_design views_top

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
if {[[$block findInst u_block] getMaster] ne $master || ![$master isBlock]} {
    fail lef "u_block is not linked to the abstract's block $top"
}

# signal pins on the pin layers, supplies on TopMetal1
set signals {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers [lsort -unique [lmap mpin [$mterm getMPins] {
        lmap box [$mpin getGeometry] {[$box getTechLayer] getName}
    }]]
    set layers [lsort -unique [concat {*}$layers]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "TopMetal1" || [llength [$mterm getMPins]] != 6} {
            fail lef "$name has [llength [$mterm getMPins]] pins on {$layers}, expected 6 on TopMetal1"
        }
        continue
    }
    lappend signals $name
    if {[llength $layers] != 1 || $layers ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail lef "$name is on {$layers}"
    }
}
compare lef $signals $ports
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
        fail lef "has no $supply pin"
    }
}

# obstructions over the whole outline on every signal layer
set width [$master getWidth]
set height [$master getHeight]
set blocked {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
        fail lef "$layer is not blocked over the whole block"
    }
}
puts "abstract: $width x $height dbu, [llength $signals] signal pins, blocked on {[lsort -unique $blocked]}"

# models of the block
set libraries {}
foreach lib [lsort [glob -nocomplain $views_dir/${top}_*.lib]] {
    set library [file rootname [file tail $lib]]
    if {[catch {read_liberty $lib} message]} {
        fail $library "unread: $message"
    } else {
        lappend libraries $library
    }
}
foreach library $libraries {
    set cell [[sta::find_liberty $library] find_liberty_cell $top]
    if {$cell eq "NULL"} {
        fail $library "has no cell $top"
        continue
    }
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $iterator finish
    compare $library $names $ports
    puts "$library: [llength $names] signal ports"
}

exit $failed
