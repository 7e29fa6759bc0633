# Scan chains of the top, stitched after global placement
#
# Chain 7 holds the mgmt_clk flops, and the core_clk flops of the whole
# subsystem share chains 0 to 6 equally. Each bank has a long chain 0 that
# fills one top chain alone (chains 0 to 3), and a short chain 1. Chains 4
# to 6 take the short chains (two of them on chain 4) and then a run of top
# flops each, sized so that the three come out equal. Each run ends at its
# west end, so the chain leaves from a top flop near the scan pins. SDFH has
# only QN, so every top flop inverts the shifted data. BANK_SCAN_LENGTHS
# gives the bank's chain lengths, which the scan shift check confirms.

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

# Drop a net that nothing reads any more, with the port buffer or tie cell
# that drove it, and so on back along a chain of such cells
proc prune {block net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            return
        }
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $block $input
        }
    }
    odb::dbNet_destroy $net
}

# The scan_out gates and the scan_en root stand on the free site nearest their
# pin, held there like the spares. Left movable, placement had pulled them
# 100 um into the core, onto the chains' ends and the enable's loads.
proc place_at_pin {inst bterm} {
    upvar #0 free_rows segments free_rows_by_y by_y free_row_height row_height
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [nearest_site $segments [$box xMin] [$box yMin] $width] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set segments [take $segments $by_y $row_height $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]
}

# Drive a scan output from the end of its chain through an AND with scan_en
# and the port's buffer, both beside the pin, so that scan_out is 0 in
# functional mode, as the RTL drives it, and the chain's end in shift mode.
# Every flop inverts, and the AND passes the chain's end as it is, so the
# unload's polarity stays as it was with a buffer alone. The port's old
# driver, a port buffer or the RTL's tie, goes.
proc drive_port {block name net enable} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set label [string map {[ _ ] {}} $name]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] ${label}_gate]
    place_at_pin $gate $bterm
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block ${label}_gated]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
    place_at_pin $buffer $bterm
    [$buffer findITerm A] connect $gated
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[$old getName] eq $name} {
            $old rename ${label}_tied
        }
    }
    set port_net [odb::dbNet_create $block ${label}_port]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    if {$old ne "NULL"} {
        prune $block $old
    }
}

# A scan input reaches its first flop or bank through a buffer beside its
# pin, which sign-off wants at every port. Nothing reads scan_in before the
# stitch, so port buffering gave it none, and where no repair buffer came
# later the bank's pin hung on the port.
proc input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [port_net $block $name]
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
    place_at_pin $buffer $bterm
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block ${label}_buffered]
    [$buffer findITerm Y] connect $buffered
    return $buffered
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
lassign $::env(BANK_SCAN_LENGTHS) bank_long bank_short
set short_chains {
    4 {u_bank0 u_bank2}
    5 {u_bank1}
    6 {u_bank3}
}
set top_count [llength $core_flops]
set total [expr {$top_count + 4 * $bank_short}]
set lengths {}
set used 0
foreach {chain banks} $short_chains {
    set share [expr {($total * ($chain - 3)) / 3 - ($total * ($chain - 4)) / 3}]
    set length [expr {$share - [llength $banks] * $bank_short}]
    if {$length < 0} {
        error "scan chain $chain: the short bank chains alone exceed its share"
    }
    lappend lengths $length
    incr used $length
}
if {$used != $top_count} {
    error "scan runs take $used of $top_count core flops"
}
set order [serpentine $core_flops $strip]
set runs {}
set first 0
foreach length $lengths {
    set run [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
    if {[lindex $run 0 1] < [lindex $run end 1]} {
        set run [lreverse $run]
    }
    lappend runs $run
}

# scan_en
# The pin's buffer feeds the eight scan_out gates and scan_en_tree, the root
# of the buffering to every scan enable and clock gate test enable, so that
# the path from the pin to each scan_out stays one gate long. The net between
# the pin's buffer and the gates is kept out of repair once they are on it.
set ::free_rows $segments
set ::free_rows_by_y $by_y
set ::free_row_height $row_height
set pin_net [port_net $block scan_en]
set tree_net [odb::dbNet_create $block scan_en_tree_net]
foreach iterm [$pin_net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $tree_net
}
set enable [odb::dbNet_create $block scan_en_buffered]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_buffer]
place_at_pin $port_buffer [$block findBTerm scan_en]
[$port_buffer findITerm A] connect $pin_net
[$port_buffer findITerm Y] connect $enable
set tree [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_tree]
place_at_pin $tree [$block findBTerm scan_en]
[$tree findITerm A] connect $enable
[$tree findITerm Y] connect $tree_net

# chains 0 to 3: the long chain of one bank each
foreach chain {0 1 2 3} bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set net [through_bank $block [input_net $block "scan_in\[$chain\]"] $bank 0]
    drive_port $block "scan_out\[$chain\]" $net $enable
    puts "scan chain $chain: $bank chain 0"
}

# chains 4 to 6: short bank chains, then a run
foreach {chain banks} $short_chains run $runs {
    set net [input_net $block "scan_in\[$chain\]"]
    foreach bank $banks {
        set net [through_bank $block $net $bank 1]
    }
    set net [link $block $net $run]
    drive_port $block "scan_out\[$chain\]" $net $enable
    puts "scan chain $chain: [join $banks {, }] chain 1, then [llength $run] top flops"
}

# chain 7: management flops
set net [link $block [input_net $block "scan_in\[7\]"] [serpentine $mgmt_flops $strip]]
drive_port $block "scan_out\[7\]" $net $enable
puts "scan chain 7: [llength $mgmt_flops] mgmt_clk flops"

$pin_net setDoNotTouch 1
$enable setDoNotTouch 1

# The new gates and buffer join the supply nets
global_connect
