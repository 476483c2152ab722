set mode $::env(EXCEPTIONS_MODE)
set sdc_file $::env(EXCEPTIONS_SDC)
set output $::env(EXCEPTIONS_OUTPUT)

# an endpoint with this many paths has its startpoints cut off, which the table generator fails on
set path_limit 64

foreach lib $::env(EXCEPTIONS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EXCEPTIONS_NETLIST)
link_design $::env(EXCEPTIONS_TOP)

# split the constraints into exceptions and the rest
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set other_exceptions {set_case_analysis set_disable_timing set_clock_groups set_clock_sense set_data_check}
set plain_commands {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
  set_input_transition set_max_transition set_max_capacitance set_max_fanout source}

set input [open $sdc_file]
set lines [split [read $input] "\n"]
close $input

set exceptions {}
set comment {}
set command {}
set command_line 0
set kept {}
set line_number 0
foreach line $lines {
  incr line_number
  if {$command eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      set comment {}
      lappend kept ""
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend comment [string trim [string range $trimmed 1 end]]
      lappend kept ""
      continue
    }
    set command_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {[lsearch -exact $path_commands $name] >= 0} {
    lappend exceptions [list path $command_line [string trim $command] $comment]
    lappend kept [string repeat "\n" [regexp -all "\n" [string trimright $command "\n"]]]
  } elseif {[lsearch -exact $other_exceptions $name] >= 0} {
    lappend exceptions [list constant $command_line [string trim $command] $comment]
    lappend kept [string trimright $command "\n"]
  } elseif {[lsearch -exact $plain_commands $name] >= 0} {
    lappend kept [string trimright $command "\n"]
  } else {
    error "$sdc_file:$command_line: command $name is not known to the exception listing"
  }
  set command {}
  set comment {}
}
if {$command ne ""} {
  error "$sdc_file:$command_line: command not complete at the end of the file"
}

# Reading a copy of the file keeps the line numbers, so messages point at the original lines.
set stripped "$output.sdc"
set handle [open $stripped w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $stripped

# options of an exception, read by running its line with the command captured
namespace eval capture {}
foreach name $path_commands {
  proc ::capture::$name {args} {return $args}
}

proc exception_options {command} {
  set words [namespace eval ::capture $command]
  set options {}
  set side both
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -to - -through {
        incr index
        lappend options $word [lindex $words $index]
      }
      -setup { set side max }
      -hold { set side min }
      -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        error "edge-specific option $word is not read by the exception listing"
      }
    }
    incr index
  }
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$side eq "both"} {
    switch -- $name {
      set_max_delay { set side max }
      set_min_delay { set side min }
      set_multicycle_path { set side max }
    }
  }
  return [list $side $options]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

proc write_paths {handle mode line side options} {
  global path_limit
  if {$side eq "both"} {
    set sides {max min}
  } else {
    set sides [list $side]
  }
  set pairs {}
  foreach delay $sides {
    set ends [find_timing_paths {*}$options -path_delay $delay -unconstrained \
      -group_path_count 10000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    set per_endpoint {}
    foreach path_end $ends {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set start_clock [clock_name [get_property $path_end startpoint_clock]]
      set end_clock [clock_name [get_property $path_end endpoint_clock]]
      dict incr per_endpoint $end
      dict set pairs [list $start $start_clock $end $end_clock] 1
    }
    dict for {end count} $per_endpoint {
      if {$count >= $path_limit} {
        puts $handle [join [list limit $mode $line $delay $end $count] "\t"]
      }
    }
  }
  foreach pair [dict keys $pairs] {
    puts $handle [join [list path $mode $line {*}$pair] "\t"]
  }
  return [dict size $pairs]
}

set handle [open $output w]
puts $handle [join [list mode $mode $sdc_file $::env(EXCEPTIONS_NETLIST)] "\t"]

# False paths are listed with every path exception removed, because the timer drops the paths
# that they name. Bounds are listed after every exception has been read, because a max_delay
# without -to also ends at pins that no other check reaches.
foreach pass {false bound} {
  if {$pass eq "bound"} {
    foreach exception $exceptions {
      if {[lindex $exception 0] eq "path"} {
        uplevel #0 [lindex $exception 2]
      }
    }
  }
  foreach exception $exceptions {
    lassign $exception kind line command comment
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    set is_false [expr {$name eq "set_false_path"}]
    if {$kind eq "constant"} {
      if {$pass eq "false"} {
        puts $handle [join [list exception $mode $line $command [join $comment "|"]] "\t"]
        puts $handle [join [list count $mode $line 0] "\t"]
      }
      continue
    }
    if {$is_false != ($pass eq "false")} {
      continue
    }
    lassign [exception_options $command] side options
    puts $handle [join [list exception $mode $line $command [join $comment "|"]] "\t"]
    set count [write_paths $handle $mode $line $side $options]
    puts $handle [join [list count $mode $line $count] "\t"]
    puts "$mode line $line: $count paths"
  }
}
puts $handle "end"
close $handle
