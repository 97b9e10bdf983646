set block [ord::get_db_block]
set chains 8

# scan flip-flops by their global-placement position
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
    error "found $count scan flip-flops"
}

# each chain takes one vertical stripe of the core, runs south down the stripe's west half and
# north up its east half, so that both of its ends lie on the north edge next to the scan pins
set band [ord::microns_to_dbu 1.08]
set flops [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]

    # down the west half in bands of four rows, alternating direction
    set path {}
    set rows {}
    foreach flop $west {
        dict lappend rows [expr {-([lindex $flop 2] / $band)}] $flop
    }
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$turn} {
            set sorted [lreverse $sorted]
        }
        lappend path {*}$sorted
        set turn [expr {!$turn}]
    }

    # and up the east half
    set rows {}
    foreach flop $east {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set turn 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$turn} {
            set sorted [lreverse $sorted]
        }
        lappend path {*}$sorted
        set turn [expr {!$turn}]
    }

    # a chain never ends on the reset pin's first register
    set end [lindex $path end 0]
    if {[string match *u_reset* [$end getName]]} {
        set path [linsert [lrange $path 0 end-1] end-1 [lindex $path end]]
    }
    lappend order $path
}

# a port buffer: the one that the flow put on the port, else a new one placed at the pin
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$bterm getName]_port"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            return [$iterm getInst]
        }
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_inner]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $inner
    }
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], 0), [[$block getCoreArea] xMax] - 2000)}] \
        [expr {[[$block getCoreArea] yMax] - 2000}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch: scan_in, buffer, SI .. QN, SI .. QN, buffer, scan_out
set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input_buffer [port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    set output_buffer [port_buffer [$block findBTerm "scan_out\[$chain\]"]]
    set previous [[$input_buffer findITerm Y] getNet]
    set position 0
    foreach flop [lindex $order $chain] {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $map "$chain $position [$inst getName]"
        incr position
    }

    # the RTL ties scan_out low, so the output buffer's input moves from the tie to the chain
    set input [$output_buffer findITerm A]
    set tied [$input getNet]
    if {$tied ne "NULL"} {
        $input disconnect
        lappend ties $tied
    }
    $input connect $previous
    puts "scan chain $chain: $position flip-flops, ends at [[lindex $order $chain end 0] getName]"
}
close $map

# ties left without a load go
foreach tied [lsort -unique $ties] {
    set loads 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
}
