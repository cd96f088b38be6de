set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SCAN FLOPS
# The kit has no scan flop with Q, so each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# Its SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis tied SE of its own gates low. Shift needs every gate open, so SE goes to scan_en and the ties go.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
    incr opened
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "Opened $opened clock gates to scan_en"

# ALWAYS-ENABLED CLOCK GATES
# Where logic optimisation leaves a gate's enable tied high, the gate only passes the clock, and OpenSTA sends no edge
# through an ICG held enabled, which leaves its registers untimed in the flow. Its registers take the gate's clock
# instead, and the gate and its tie go.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set tie NULL
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "NULL"} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $clock
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    if {[llength [$enable getITerms]] == 1 && ![llength [$enable getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $enable
    }
    incr bypassed
}
puts "Bypassed $bypassed clock gates with a tied-high enable"
