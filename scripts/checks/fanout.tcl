read_db $::env(CHECK_DB)

# DATAPATH REGISTERS
# Flip-flops of the lanes, screening unit, atom unit and force bank whose register is a
# stage register (s<N>_) or at least 8 bits wide. Valid flags drive the stage enables, so
# they count as control, like clock-gate enables and resets.
set registers {}
set width {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(g_lane\[[0-9]+\][./]u_lane|u_screen|u_atom|u_bank)[./](.*)$} $name -> unit path]} {
        continue
    }
    regexp {^[^$]*} $path path
    regsub {(_reg)?(\[[0-9]+\])?$} $path "" register
    dict lappend registers "$unit.$register" $inst
    dict incr width "$unit.$register"
}

# SINKS ON THE DRIVEN NETS
set sinks {}
dict for {register insts} $registers {
    set stage [regexp {(^|[./])s[0-9]+_[^./]*$} $register]
    if {[string match *_valid $register] || (!$stage && [dict get $width $register] < 8)} {
        continue
    }
    foreach inst $insts {
        set loads 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach load [$net getITerms] {
                incr loads [$load isInputSignal]
            }
            foreach port [$net getBTerms] {
                incr loads [expr {[$port getIoType] eq "OUTPUT"}]
            }
        }
        lappend sinks [list [string map {\\ ""} [$inst getName]] $loads]
    }
}

if {[llength $sinks] == 0} {
    puts "fanout: no datapath registers found in $::env(CHECK_DB)"
    exit 1
}

# TABLE
set limit $::env(CHECK_FANOUT_LIMIT)
set sinks [lsort -integer -decreasing -index 1 $sinks]
set over 0
foreach entry $sinks {
    incr over [expr {[lindex $entry 1] > $limit}]
}
puts [format "%-60s %6s" register sinks]
foreach entry [lrange $sinks 0 9] {
    puts [format "%-60s %6d" {*}$entry]
}
puts "fanout: [llength $sinks] datapath registers, worst [lindex $sinks 0 1] sinks, $over over the limit of $limit"
exit [expr {$over > 0}]
