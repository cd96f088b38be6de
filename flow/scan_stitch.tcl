set block [ord::get_db_block]

# Chains 0 to 2 shift on clk_core and chain 3 on clk_fab.
set chains_of [dict create clk_core {0 1 2} clk_fab {3}]

# The clock port that reaches a net, through clock gates and buffers
proc clock_port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set source [$inst findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                return [clock_port_of [$source getNet]]
            }
        }
    }
    return ""
}

# Whether a register input is fed, within a few gates, from a port or a register of another clock. Such a register
# is the first stage of a synchronizer or takes held data, and no chain ends on it.
proc receives_crossing {net domain depth} {
    if {$depth > 4} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "rst_core_n"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::domain_of [$inst getName]]} {
            return [expr {[dict get $::domain_of [$inst getName]] ne $domain}]
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[receives_crossing [$input getNet] $domain [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# SCAN FLOPS BY CLOCK
set ::domain_of [dict create]
set flops_of [dict create clk_core {} clk_fab {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict set ::domain_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
}

# ORDER BY LOCATION
# Bands of flops 10 um high, walked east and west in turn, so that each link is short.
proc location_order {ax ay bx by} {
    set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set arow [expr {$ay / $band}]
    set brow [expr {$by / $band}]
    if {$arow != $brow} {
        return [expr {$arow - $brow}]
    }
    return [expr {$arow % 2 ? $bx - $ax : $ax - $bx}]
}

proc by_location {a b} {
    return [location_order {*}[$a getLocation] {*}[$b getLocation]]
}

# ORDER BY CLOCK BRANCH
# Each clock gate's registers get a tree of their own, and two branches can reach their registers a few hundred ps
# apart. A link between branches is a hold path across that difference, and the first tree of this flow took 10,674
# hold buffers on scan inputs, most of them on such links. The flops of one branch (one clock net before the tree)
# therefore stay together, each branch ordered by location, and the branches follow one another by the location of
# their centres, so that a chain crosses from one branch to the next only once.
proc by_branch {flops} {
    set members [dict create]
    foreach inst $flops {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net insts} $members {
        set sx 0
        set sy 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $insts]
        lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}] $net]
    }
    set ordered {}
    foreach centre [lsort -command {apply {{a b} {location_order {*}[lrange $a 0 1] {*}[lrange $b 0 1]}}} $centres] {
        lappend ordered {*}[lsort -command by_location [dict get $members [lindex $centre 2]]]
    }
    puts "Scan flops in [dict size $members] clock branches"
    return $ordered
}

# STITCH
dict for {clock chains} $chains_of {
    set flops [by_branch [dict get $flops_of $clock]]
    set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]

        # No chain ends on a synchronizer stage or a held-data register.
        set end [expr {[llength $members] - 1}]
        while {$end >= 0 && [receives_crossing [[[lindex $members $end] findITerm D] getNet] $clock 0]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain $chain has no register that may end it"
        }
        set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # scan_out leaves its tie cell for the last flop's output
        set port [$block findBTerm scan_out\[$chain\]]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        puts "Chain $chain on $clock: [llength $members] flops"
    }
}
