# Names the instance under each point of ANTENNA_POINTS (x y in um) in the
# database ANTENNA_DB, with the nets of its input pins, into ANTENNA_NAMES.
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(ANTENNA_POINTS)]
set out [open $::env(ANTENNA_NAMES) w]
while {[gets $in line] >= 0} {
    lassign $line x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set names {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        set nets {}
        if {![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
                }
            }
        }
        lappend names "[$inst getName] ([[$inst getMaster] getName]) [join $nets { }]"
    }
    if {![llength $names]} {
        set names {{no instance}}
    }
    puts $out "$x $y [join $names {; }]"
}
close $in
close $out
