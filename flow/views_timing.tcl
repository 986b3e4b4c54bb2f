source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views_dir

switch $corner {
    slow {
        set libs $slow_libs
        set spef $build_dir/8_final_slow.spef
        set library ${top}_slow_1p08V_125C
    }
    typ {
        set libs $typ_libs
        set spef $build_dir/8_final.spef
        set library ${top}_typ_1p20V_25C
    }
    fast {
        set libs $fast_libs
        set spef $build_dir/8_final_fast.spef
        set library ${top}_fast_1p32V_m40C
    }
    default {
        fail "unknown corner $corner, expected slow, typ or fast"
    }
}

# Only this corner's Liberty is loaded, because with several corners in one
# session the fast model gets the slow corner's clock to output.
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/8_final.odb
read_spef $spef

# functional constraints
# The clock ports lose their driving cell, because write_timing_model counts
# its delay into every arc and the chip's own clock driver comes on top.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    fail "$::env(SDC_FILE) no longer sets the input driver on \[all_inputs\]"
}
set model_sdc $build_dir/${top}_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $library -cell_name $top $views_dir/$library.lib

# supply pins
# The model gives VDD and VSS as plain inputs, which the chip's timing would
# take for unconstrained data pins. They become supply pins, as in the
# kit's macro Liberty.
set file [open $views_dir/$library.lib]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text - voltage]} {
    fail "$library.lib has no nominal voltage"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin [format {pin\("%s"\) \{[^\}]*\}} $supply]
    set pg_pin "pg_pin (\"$supply\") {\n      pg_type : $type;\n      voltage_name : $supply;\n    }"
    if {![regsub $pin $text $pg_pin text]} {
        fail "$library.lib has no $supply pin"
    }
}

# write_timing_model leaves the semicolon off the area
regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text

set file [open $views_dir/$library.lib w]
puts -nonewline $file $text
close $file
