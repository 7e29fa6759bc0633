# Floorplan helpers of the tops: macros by master, row cuts and placement regions

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Cuts the rows that cross the given gaps, each as "bottom top {left right ...}"
# in um, so that no cell or tap lands there
proc cut_rows {block gaps} {
    set piece 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set holes {}
        foreach {bottom top spans} $gaps {
            if {[$box yMax] > [ord::microns_to_dbu $bottom] && [$box yMin] < [ord::microns_to_dbu $top]} {
                foreach {left right} $spans {
                    lappend holes [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $right]]
                }
            }
        }
        if {$holes eq {}} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        set start [$box xMin]
        set end [$box xMax]
        odb::dbRow_destroy $row
        foreach hole [lsort -integer -index 0 $holes] {
            lassign $hole left right
            set count [expr {($left - $start) / $site_width}]
            if {$count > 0} {
                odb::dbRow_create $block ${name}_[incr piece] $site $start $y $orient HORIZONTAL $count $site_width
            }
            set start [expr {max($start, int(ceil($right / double($site_width))) * $site_width)}]
        }
        set count [expr {($end - $start) / $site_width}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_[incr piece] $site $start $y $orient HORIZONTAL $count $site_width
        }
    }
}

# placement regions
# A region takes its unit's flops by name and then the logic that only they
# feed or that only they drive, since synthesis names that logic apart from
# its module. Other cells stay out of a region, so each is kept to the part
# of the spine or band that its unit needs, and regions never overlap.
# An input from a port named in ports counts as from inside. An input
# driven by a cell of the dict neutral (or by a macro, when neutral is
# given) neither keeps a cell out nor brings it in: such a cell joins only
# with an input from a member as well.
proc grow_region {block members ports {neutral {}} {backward 1}} {
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $members $inst] || [$master isBlock] || [string match TAP* [$master getName]]} {
                continue
            }
            if {$neutral ne {} && [$inst getRegion] ne "NULL"} {
                continue
            }
            set inputs 0
            set inputs_inside 1
            set member_inputs 0
            set loads 0
            set loads_inside 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    incr inputs
                    set driver [$net getFirstOutput]
                    set port [lindex [$net getBTerms] 0]
                    if {$port ne "" && [$port getName] in $ports} {
                        continue
                    }
                    if {$driver ne "NULL" && [dict exists $members [$driver getInst]]} {
                        incr member_inputs
                    } elseif {$neutral ne {} && $driver ne "NULL" && [neutral_driver [$driver getInst] $neutral]} {
                        continue
                    } else {
                        set inputs_inside 0
                    }
                } elseif {[$iterm isOutputSignal]} {
                    if {[llength [$net getBTerms]] > 0} {
                        set loads_inside 0
                    }
                    foreach load [$net getITerms] {
                        if {$load ne $iterm} {
                            incr loads
                            if {![dict exists $members [$load getInst]]} {
                                set loads_inside 0
                            }
                        }
                    }
                }
            }
            if {($inputs > 0 && $inputs_inside && ($neutral eq {} || $member_inputs > 0)) ||
                ($backward && $loads > 0 && $loads_inside)} {
                dict set members $inst 1
                set grown 1
            }
        }
    }
    return $members
}

proc neutral_driver {inst neutral} {
    return [expr {[[$inst getMaster] isBlock] || [dict exists $neutral $inst]}]
}

# Cells outside every region that no member reaches through logic: the
# sources of a unit's inputs from the rest of the design, such as other
# units' registers and the logic that only they feed
proc outside_sources {block members} {
    set reached $members
    set queue [dict keys $members]
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {[dict exists $reached $cell] || [$master isBlock] || [$master isSequential]} {
                        continue
                    }
                    dict set reached $cell 1
                    lappend next $cell
                }
            }
        }
        set queue $next
    }
    set sources {}
    foreach inst [$block getInsts] {
        if {![dict exists $reached $inst] && [$inst getRegion] eq "NULL"} {
            dict set sources $inst 1
        }
    }
    return $sources
}

proc member_cells {block patterns} {
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
            }
        }
    }
    return $members
}

# Pieces of a box (left bottom right top) that no hole covers
proc cut_box {box holes} {
    set pieces [list $box]
    foreach hole $holes {
        lassign $hole hole_left hole_bottom hole_right hole_top
        set next {}
        foreach piece $pieces {
            lassign $piece left bottom right top
            if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
                lappend next $piece
                continue
            }
            set low [expr {max($bottom, $hole_bottom)}]
            set high [expr {min($top, $hole_top)}]
            foreach part [list \
                [list $left $bottom $right $low] \
                [list $left $high $right $top] \
                [list $left $low [expr {min($right, $hole_left)}] $high] \
                [list [expr {max($left, $hole_right)}] $low $right $high]] {
                lassign $part part_left part_bottom part_right part_top
                if {$part_right > $part_left && $part_top > $part_bottom} {
                    lappend next $part
                }
            }
        }
        set pieces $next
    }
    return $pieces
}

proc create_region {block name members boxes} {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    }
    $region setRegionType INCLUSIVE
    foreach inst [dict keys $members] {
        $region addInst $inst
    }
    puts "region $name: [dict size $members] cells in [llength $boxes] boxes"
}

# With from_outside set, inputs from outside_sources are neutral, and a cell
# already in another region is never taken. The holes, boxes in um, are cut
# out of the region's box.
proc make_region {block name patterns ports left bottom right top {from_outside 0} {holes {}}} {
    set members [member_cells $block $patterns]
    set neutral {}
    if {$from_outside} {
        set neutral [outside_sources $block $members]
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL"} {
                dict unset members $inst
            }
        }
    }
    set members [grow_region $block $members $ports $neutral]
    create_region $block $name $members [cut_box [list $left $bottom $right $top] $holes]
}

# Registers that drive ports, with the cells that only they feed (the
# inverter behind a QN), but none of the logic in front of them, which
# stays with the registers that feed it
proc make_port_region {block name patterns left bottom right top} {
    set members [grow_region $block [member_cells $block $patterns] {} {} 0]
    create_region $block $name $members [list [list $left $bottom $right $top]]
}
