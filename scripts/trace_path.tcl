# ============================================================================
# trace_path.tcl  Stage table of one setup path at SS
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set trace_def  $::env(TRACE_DEF)
set trace_spef $::env(TRACE_SPEF)
set trace_out  $::env(TRACE_OUT)

foreach file [list $trace_def $trace_spef] {
    if {![file readable $file]} {
        puts "trace: $file cannot be read"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Layout at SS
# ----------------------------------------------------------------------------
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty $slow_liberty_files {
    read_liberty $liberty
}
read_def $trace_def

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $trace_spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Path
# ----------------------------------------------------------------------------
# Without FROM and TO the worst path of the csr_clk to core_clk crossing is
# taken, as the crossing report takes it. A FROM pin on a register output
# is no valid startpoint for -from, so it is passed as -through.
if {[info exists ::env(FROM)] && [info exists ::env(TO)]} {
    set from_pins [get_pins -quiet $::env(FROM)]
    set to_pins   [get_pins -quiet $::env(TO)]
    if {[llength $from_pins] != 1 || [llength $to_pins] != 1} {
        puts "trace: FROM $::env(FROM) and TO $::env(TO) must each name one pin"
        exit 1
    }
    set from_option [expr {[get_property $from_pins direction] eq "input" ? "-from" : "-through"}]
    set selection [list $from_option $from_pins -to $to_pins]
    set wanted    "from $::env(FROM) to $::env(TO)"
} else {
    set selection [list -from [all_registers -clock csr_clk] -to [all_registers -clock core_clk]]
    set wanted    "from csr_clk to core_clk registers"
}

set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "trace: no setup path $wanted"
    exit 1
}
set path       [lindex $paths 0]
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint   [get_full_name [get_property $path endpoint]]
set start_pin  [get_pins -quiet $startpoint]
if {$start_pin eq ""} {
    set start_pin [get_ports $startpoint]
}

with_output_to_variable report {
    report_checks -path_delay max {*}$selection -through $start_pin -to [get_pins $endpoint] \
        -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pins nets} -digits 3
}
set report_file [open $trace_out.rpt w]
puts $report_file $report
close $report_file

# ----------------------------------------------------------------------------
# Report lines to stages
# ----------------------------------------------------------------------------
# The launch clock runs up to the startpoint, the data path up to the data
# arrival line and the capture clock up to the endpoint register's clock
# pin. A line in the path that fits no pattern stops the script.
set number {-?[0-9]+\.[0-9]+}
set driver_line "^\\s*(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number) (\\^|v) (\\S+) \\((\\S+)\\)$"
set load_line   "^\\s*($number)\\s+($number)\\s+($number) (\\^|v) (\\S+) \\((\\S+)\\)$"
set edge_line   "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$"
set check_line  "^\\s*($number)\\s+($number)\\s+(clock source latency|inter-clock uncertainty|clock uncertainty|clock reconvergence pessimism|library setup time|time borrowed from endpoint)$"

set section ""
set stages  {}
set net     -
set figures [dict create]
foreach line [split $report \n] {
    if {[regexp {^Fanout\s+Cap\s+Slew} $line]} {
        set section launch
        continue
    }
    if {$section eq "" || [string trim $line] eq "" || [regexp {^-+$} $line]} {
        continue
    }
    if {[regexp $edge_line $line -> - time clock edge]} {
        dict set figures [expr {$section eq "launch" ? "launch_edge" : "capture_edge"}] "$clock $time"
    } elseif {[regexp $check_line $line -> delay - name]} {
        dict set figures [string map {" " _ - _} $name] $delay
    } elseif {$section eq "data" && [regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
        dict set figures arrival $time
        set section capture
    } elseif {[regexp "^\\s*($number)\\s+data required time$" $line -> time]} {
        dict set figures required $time
    } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> time]} {
        dict set figures slack $time
        break
    } elseif {[regexp "^\\s*(\\S+) \\(net\\)$" $line -> net]} {
        dict set stages [lindex [dict keys $stages] end] net $net
    } elseif {[regexp $driver_line $line -> fanout load slew delay time edge pin cell]} {
        if {$pin eq $startpoint && $section eq "launch"} {
            set section data
        }
        dict set stages $section,$pin [dict create section $section pin $pin cell $cell edge $edge net - \
            fanout $fanout load $load slew $slew delay $delay arrival $time]
    } elseif {[regexp $load_line $line -> slew delay time edge pin cell]} {
        dict set stages $section,$pin [dict create section $section pin $pin cell $cell edge $edge net $net \
            fanout - load - slew $slew delay $delay arrival $time]
    } elseif {![regexp {^\s*-?[0-9.]+\s+data (required|arrival) time$} $line]} {
        puts "trace: cannot read report line: $line"
        exit 1
    }
}

foreach key {launch_edge capture_edge arrival required slack} {
    if {![dict exists $figures $key]} {
        puts "trace: the report of $startpoint -> $endpoint gives no $key"
        exit 1
    }
}

# Latencies are taken at the clock pins of the two registers, less the
# edge of each clock.
set launch_clock_pin  ""
set capture_clock_pin ""
dict for {key stage} $stages {
    switch [dict get $stage section] {
        launch  { set launch_clock_pin  $key }
        capture { set capture_clock_pin $key }
    }
}
if {$capture_clock_pin eq ""} {
    puts "trace: the report of $startpoint -> $endpoint has no capture clock path"
    exit 1
}
set launch_latency 0.0
if {$launch_clock_pin ne ""} {
    set launch_latency [expr {[dict get $stages $launch_clock_pin arrival] - [lindex [dict get $figures launch_edge] 1]}]
}
set capture_latency [expr {[dict get $stages $capture_clock_pin arrival] - [lindex [dict get $figures capture_edge] 1]}]

# ----------------------------------------------------------------------------
# Nets of the path
# ----------------------------------------------------------------------------
# Wire capacitance and loads come from the parasitics and the netlist, the
# route from the DEF. The route is summed up as length, vias and a CRC of
# the decoded wire, which stays the same only for an untouched wire.
proc wire_route {name} {
    global block dbu
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        return {0.000 0 none}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set vias 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        lappend shapes $op [$decoder getPoint]
        if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
    list [format %.3f [expr {[$wire getLength] / double($dbu)}]] $vias [format %08x [zlib crc32 $shapes]]
}

set nets {}
dict for {key stage} $stages {
    set name [dict get $stage net]
    if {$name eq "-" || [dict exists $nets $name]} {
        continue
    }
    with_output_to_variable text {
        report_net -digits 3 $name
    }
    if {![regexp "Wire capacitance: ($number)" $text -> wire_cap]} {
        puts "trace: no wire capacitance for net $name"
        exit 1
    }
    set loads {}
    set in_loads 0
    foreach line [split $text \n] {
        if {[string match "Load pins*" $line]} {
            set in_loads 1
        } elseif {$in_loads && [regexp "^\\s*(\\S+) input \\((\\S+)\\) ($number)-($number)" $line -> pin cell - cap]} {
            lappend loads [list $pin $cell $cap]
        }
    }
    dict set nets $name [dict create wire $wire_cap route [wire_route $name] loads $loads]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $trace_out.path w]
puts $table [format "%-16s %s" layout $trace_def]
puts $table [format "%-16s %s" parasitics $trace_spef]
puts $table [format "%-16s %s" startpoint $startpoint]
puts $table [format "%-16s %s" endpoint $endpoint]
puts $table [format "%-16s %s" launch_edge [dict get $figures launch_edge]]
puts $table [format "%-16s %s" capture_edge [dict get $figures capture_edge]]
puts $table [format "%-16s %.3f" launch_latency $launch_latency]
puts $table [format "%-16s %.3f" capture_latency $capture_latency]
foreach key {inter_clock_uncertainty clock_uncertainty clock_reconvergence_pessimism library_setup_time} {
    if {[dict exists $figures $key]} {
        puts $table [format "%-16s %s" $key [dict get $figures $key]]
    }
}
foreach key {arrival required slack} {
    puts $table [format "%-16s %s" $key [dict get $figures $key]]
}

puts $table ""
puts $table [format "%-7s %-7s %-60s %-24s %-4s %-28s %6s %8s %8s %8s %8s %9s" \
    "#" section pin cell edge net fanout load_fF wire_fF slew_ps delay_ps arrival_ps]
dict for {key stage} $stages {
    set net_name [dict get $stage net]
    set wire_cap [expr {$net_name ne "-" && [dict get $stage fanout] ne "-" ? [dict get $nets $net_name wire] : "-"}]
    puts $table [format "%-7s %-7s %-60s %-24s %-4s %-28s %6s %8s %8s %8s %8s %9s" stage \
        [dict get $stage section] [dict get $stage pin] [dict get $stage cell] \
        [expr {[dict get $stage edge] eq "^" ? "rise" : "fall"}] $net_name [dict get $stage fanout] \
        [dict get $stage load] $wire_cap [dict get $stage slew] [dict get $stage delay] [dict get $stage arrival]]
}

puts $table ""
puts $table [format "%-7s %-28s %8s %10s %6s %-8s %s" "#" net wire_fF length_um vias route loads]
dict for {name net} $nets {
    lassign [dict get $net route] length vias crc
    set loads [lmap load [dict get $net loads] { join $load : }]
    puts $table [format "%-7s %-28s %8s %10s %6s %-8s %s" net $name [dict get $net wire] $length $vias $crc \
        [join $loads ,]]
}
puts $table "end [dict size $stages] stages [dict size $nets] nets"
close $table

puts [format "trace: %s -> %s slack %s ps, %d stages, %d nets, in %s.path" \
    $startpoint $endpoint [dict get $figures slack] [dict size $stages] [dict size $nets] $trace_out]
