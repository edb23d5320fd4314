proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc with_prefix {prefixes} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dl* sg13g2_slgcp* sg13g2_tie*} {
        if {[string match $pattern [$master getName]]} { return 0 }
    }
    return 1
}

proc fan_in {registers} {
    set found [dict create]
    set queue [lmap register $registers { $register findITerm D }]
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $found $inst] || ![combinational $inst]} continue
            dict set found $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    dict keys $found
}
