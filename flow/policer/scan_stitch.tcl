# Scan chains of the top, stitched after global placement
#
# Chain 7 holds the mgmt_clk flops. The core flops are split into a west and
# an east half of equal count, and each half into three runs from north to
# south. Each of chains 0 to 5 passes one chain of a bank on its side (banks
# 0 and 2 on the west, 1 and 3 on the east) and then one run, which ends at
# its west end, so the chain leaves from a top flop near the scan pins. The
# second chains of banks 3 and 2 share chain 6. SDFH has only QN, so every
# top flop inverts the shifted data.

set block [ord::get_db_block]
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The port that a flop's clock comes from, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

# The clock gate that a flop hangs on, or the flop itself if it has none
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return [$inst getName]
}

# Serpentine order: strips 5 um high from north to south, alternately
# walked west to east and back. The flops behind one clock gate move as one
# group, placed at their mean, so that the chain passes from one gated
# branch of the tree to another as seldom as it can. Linked across branches,
# the flops of the lane queues took about 1,000 hold buffers on their scan
# inputs after the clock tree.
proc serpentine {flops strip} {
    set groups {}
    foreach entry $flops {
        dict lappend groups [lindex $entry 3] $entry
    }
    set strips {}
    dict for {key members} $groups {
        set x 0
        set y 0
        foreach entry $members {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set count [llength $members]
        dict lappend strips [expr {$y / $count / $strip}] [list [expr {$x / $count}] $members]
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer -decreasing [dict keys $strips]] {
        set row [lsort -integer -index 0 [dict get $strips $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach unit $row {
            set members [lsort -integer -index 1 [lindex $unit 1]]
            if {!$eastward} {
                set members [lreverse $members]
            }
            lappend order {*}$members
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Drive a scan output from the end of its chain through a buffer of its
# own, which sign-off wants at every output. Port buffering leaves the RTL's
# tied outputs without one, and one output whose last flop also fed logic
# was driven by that flop alone. The tie cell goes.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set buffer "NULL"
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
        }
    }
    if {$buffer eq "NULL"} {
        if {$old ne "NULL"} {
            $bterm disconnect
            set loads [llength [$old getBTerms]]
            foreach iterm [$old getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    $iterm disconnect
                    if {[string match TIE* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        set label [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [expr {max([$box xMin], [ord::microns_to_dbu 1.0])}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block ${label}_port]
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
    }
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

# Links a list of flops behind a net and returns the last flop's output
proc link {block previous flops} {
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }
    return $previous
}

# Passes a chain through one scan chain of a bank
proc through_bank {block previous bank chain} {
    set inst [$block findInst $bank]
    set scan_in [$inst findITerm "scan_in\[$chain\]"]
    $scan_in disconnect
    $scan_in connect $previous
    return [output_net $block $inst "scan_out\[$chain\]"]
}

# flops by clock
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set source [clock_source [$inst findITerm CLK]]
    switch $source {
        core_clk { lappend core_flops [list $inst $x $y [clock_group $inst]] }
        mgmt_clk { lappend mgmt_flops [list $inst $x $y [clock_group $inst]] }
        default { error "scan flop [$inst getName] has no clock from a port" }
    }
}

# runs of core flops
set core_flops [lsort -integer -index 1 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set runs {}
foreach side [list [lrange $core_flops 0 [expr {$half - 1}]] [lrange $core_flops $half end]] {
    set order [serpentine $side $strip]
    set count [llength $order]
    for {set part 0} {$part < 3} {incr part} {
        set run [lrange $order [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]
        if {[lindex $run 0 1] < [lindex $run end 1]} {
            set run [lreverse $run]
        }
        lappend runs $run
    }
}

# chains 0 to 5: one bank chain, then a run
foreach chain {0 1 2 3 4 5} bank {u_bank0 u_bank0 u_bank2 u_bank1 u_bank1 u_bank3} bank_chain {0 1 0 0 1 0} {
    set run [lindex $runs $chain]
    set net [through_bank $block [port_net $block "scan_in\[$chain\]"] $bank $bank_chain]
    set net [link $block $net $run]
    drive_port $block "scan_out\[$chain\]" $net
    puts "scan chain $chain: $bank chain $bank_chain, then [llength $run] top flops"
}

# chain 6: the second chains of the south banks, ending at the west one
set net [through_bank $block [port_net $block "scan_in\[6\]"] u_bank3 1]
set net [through_bank $block $net u_bank2 1]
drive_port $block "scan_out\[6\]" $net
puts "scan chain 6: u_bank3 chain 1, then u_bank2 chain 1"

# chain 7: management flops
set net [link $block [port_net $block "scan_in\[7\]"] [serpentine $mgmt_flops $strip]]
drive_port $block "scan_out\[7\]" $net
puts "scan chain 7: [llength $mgmt_flops] mgmt_clk flops"

# The new scan output buffers join the supply nets
global_connect
