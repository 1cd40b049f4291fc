# The flow stops here on a constraint that matched nothing, an unconstrained endpoint, a macro
# off the grid, outside the core or on another macro, or a supply pin left unconnected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

# CONSTRAINTS
foreach line [split $sdc_messages "\n"] {
    if {[string match "*not found*" $line]} {
        puts "check: constraint matches nothing: $line"
        incr misses
    }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    puts "check: unconstrained endpoints\n$unconstrained"
    incr misses
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        puts "check: macro $name is not placed"
        incr misses
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: macro $name is off the manufacturing grid"
        incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name reaches outside the core"
        incr misses
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr misses
        }
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open_supplies} {
    puts "check: $open_supplies supply pins unconnected"
    incr misses
}

puts "flow checks: [llength $macros] macros, $misses misses"
if {$misses} { exit 1 }
