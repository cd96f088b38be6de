# Buffer trees for nets of large fanout, built after global placement.
#
# scan_en reaches every scan flop and every clock gate's SE pin, about 18,000 loads, and some selects and enables of
# the datapath reach 300 to 1,200 register bits. The resizer's repair of the scan enable ran for over 20 minutes
# without an end, and on the others it strings buffers one after another along the net (a chain of 30 buffers, about
# 850 ps, on one lane select). So each such net gets a tree here, by location: the loads are split in
# halves along the longer side of their box until each group has at most max_fanout loads, one buffer at each group's
# centre drives it, and the buffers are grouped the same way, level by level, until the driver drives no more
# than max_fanout loads. Detailed placement legalizes the new buffers, and repair sizes them.

proc fanout_tree_center {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $iterms]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Groups of at most max_fanout loads, by halving along the longer side of their bounding box
proc fanout_tree_groups {iterms max_fanout} {
    if {[llength $iterms] <= $max_fanout} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 1}]]
    set ys [lsort -integer [lmap p $points {lindex $p 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 0}]
    set high [lmap p [lrange $sorted $half end] {lindex $p 0}]
    return [concat [fanout_tree_groups $low $max_fanout] [fanout_tree_groups $high $max_fanout]]
}

proc fanout_tree_build {net_name buffer_name max_fanout} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout tree: no net $net_name"
    }
    set master [[ord::get_db] findMaster $buffer_name]
    if {$master eq "NULL"} {
        error "fanout tree: no cell $buffer_name"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set level 0
    set count 0
    while {[llength $loads] > $max_fanout} {
        set next {}
        set index 0
        foreach group [fanout_tree_groups $loads $max_fanout] {
            set name "${net_name}_tree_${level}_${index}"
            set branch [odb::dbNet_create $block $name]
            $branch setSigType SIGNAL
            set buffer [odb::dbInst_create $block $master "${name}_buf"]
            lassign [fanout_tree_center $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            foreach iterm [$buffer getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    $iterm connect $branch
                } else {
                    $iterm connect $net
                    lappend next $iterm
                }
            }
            incr index
            incr count
        }
        puts "Fanout tree of $net_name, level $level: $index buffers"
        set loads $next
        incr level
    }
    puts "Fanout tree of $net_name: $count buffers in $level levels, [llength $loads] loads left on the root"
    return $count
}

# Every signal net with more than max_fanout loads gets a tree, the scan enable among them. Clock nets (any load on a
# clock pin) are left to the clock-tree step, and nets from tie cells need no drive.
proc fanout_tree_all {buffer_name max_fanout} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set skip 0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
                set skip 1
                break
            }
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set skip 1
                break
            }
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$skip && $loads > $max_fanout} {
            lappend names [$net getName]
        }
    }
    set total 0
    foreach name $names {
        incr total [fanout_tree_build $name $buffer_name $max_fanout]
    }
    puts "Fanout trees: [llength $names] nets, $total buffers"
}

fanout_tree_all BUFx4_ASAP7_75t_L 24
global_connect
