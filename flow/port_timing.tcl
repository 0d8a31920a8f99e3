# worst setup and hold slack of the paths from each input and to each output, as {port {direction setup hold}};
# a slack is empty where no path is timed, and the arguments go to every path search
proc port_slacks {args} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    set entry [list $direction]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths {*}$args -from $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths {*}$args -to $port -path_delay $delay -group_path_count 1]
      }
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      lappend entry $worst
    }
    dict set slacks [get_full_name $port] $entry
  }
  return $slacks
}

proc slack_text {value} {
  if {$value eq {}} {
    return -
  }
  return [format %.1f $value]
}
