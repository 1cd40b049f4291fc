# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold under its own name. With SE
# low the SDFH stores exactly what the DFFHQN stores. The cells differ in pin count, so
# the new cell is made afresh and takes over the old one's nets. SE goes to the scan
# enable port now, and SI is wired when the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
