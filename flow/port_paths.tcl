# PORT PATHS
# Writes the worst paths from every signal input and to every signal output, late and early, as
# the router's JSON path reports, each after a line "# PORT name direction delay".
proc write_port_paths {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks $side $port -path_delay $delay -format json -group_path_count 8 \
                    -endpoint_path_count 1 -digits 6
            }
            puts $channel "# PORT $name $direction $delay"
            puts $channel $text
        }
    }
    close $channel
}

# The models leave out the setup exceptions at ports, so each side is also written without them.
proc write_port_paths_both {prefix} {
    write_port_paths $prefix.json
    unset_path_exceptions -setup -from [all_inputs]
    unset_path_exceptions -setup -to [all_outputs]
    write_port_paths ${prefix}_lifted.json
}
