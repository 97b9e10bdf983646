set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes the SDFH of its drive and flavour. SI loops back to the flop's own QN
# until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flip-flops: $swapped"

