# Usage: tclsh flow/scripts/regfile_lib.tcl SOURCE.lib COPY.lib
# Writes the register file's Liberty without its internal_power groups and leakage figures.
# Sign-off counts each macro at the specification's 1.8 mW, and the view's own energy
# figures are placeholders that would be counted on top of it.

lassign $argv source copy

set in [open $source]
set text [read $in]
close $in

set kept {}
set depth 0
set skip_depth -1
foreach line [split $text \n] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth < 0 && [regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
        set skip_depth $depth
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$skip_depth >= 0} {
        if {$depth <= $skip_depth} { set skip_depth -1 }
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} { continue }
    lappend kept $line
}

file mkdir [file dirname $copy]
set out [open $copy.part w]
puts -nonewline $out [join $kept \n]
close $out
file rename -force $copy.part $copy
