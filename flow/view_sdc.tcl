set options [dict create -slow "" -fast "" -netlist "" -parasitics ""]
foreach {name value} $argv {
  if {$name ni {-sdc -out -slow -fast -netlist -parasitics}} {
    puts stderr "view_sdc: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
set source_sdc [dict get $options -sdc]
set out [dict get $options -out]

# without arrival tables the port delays count from the clock edge, a draft that serves only to measure them
set final [expr {[dict get $options -slow] ne ""}]

# register clock pins and their arrivals at one corner, in ps: {clock {pin {early late}}}
proc read_arrivals {file} {
  set found [dict create]
  set channel [open $file]
  gets $channel header
  if {$header ne "clock\tpin\tearly\tlate"} {
    error "$file: not an arrival table"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock pin early late
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      error "$file: unparsed line '$line'"
    }
    dict set found $clock $pin [list $early $late]
  }
  close $channel
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# at each corner the register nearest the mean arrival (midway between early and late), ties by name:
# {slow {pin P early E late L mean M} fast {...}}
proc choose_reference {clock} {
  global arrivals
  set figures [dict create]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $corner $clock]} {
      error "no arrivals of clock $clock at the $corner corner"
    }
    set middles [dict create]
    dict for {pin times} [dict get $arrivals $corner $clock] {
      dict set middles $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
    set mean [mean [dict values $middles]]
    set ranked [lmap {pin middle} $middles { list [expr {abs($middle - $mean)}] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lassign [dict get $arrivals $corner $clock $pin] early late
    dict set figures $corner [dict create pin $pin early $early late $late mean $mean]
  }
  return $figures
}

if {$final} {
  set arrivals [dict create slow [read_arrivals [dict get $options -slow]] fast [read_arrivals [dict get $options -fast]]]
}

# the constraints run in an interpreter of their own, in which every SDC command writes itself out with its
# variables and object queries resolved; a query gives tokens of the form @kind@pattern
set lines {}
set pending {}
set paragraph_emitted 0
set references [dict create]

proc emit {text} {
  global lines pending paragraph_emitted
  lappend lines {*}$pending $text
  set pending {}
  set paragraph_emitted 1
}

proc render_objects {value} {
  set kind ""
  set patterns {}
  foreach token $value {
    if {![regexp {^@(\w+)@(.*)$} $token -> this pattern]} {
      error "cannot write '$value' as one argument"
    }
    if {$kind ne "" && $this ne $kind} {
      error "objects of two kinds in one argument: $value"
    }
    set kind $this
    if {$pattern ne ""} {
      lappend patterns $pattern
    }
  }
  if {[string match all_* $kind]} {
    return "\[$kind\]"
  }
  set joined [join $patterns " "]
  if {$kind eq "reference"} {
    return "\$::mangart_dsc_reference($joined)"
  }
  if {[llength $patterns] == 1 && [regexp {^[\w*]+$} $joined]} {
    return "\[get_$kind $joined\]"
  }
  if {[regexp {[{}\\]} $joined]} {
    error "pattern needs escaping: $joined"
  }
  return "\[get_$kind \{$joined\}\]"
}

proc render {command arguments} {
  set words [list $command]
  foreach value $arguments {
    if {[string is list $value] && [string match @* [lindex $value 0]]} {
      lappend words [render_objects $value]
    } elseif {[regexp {^[-\w.*]+$} $value]} {
      lappend words $value
    } else {
      error "$command: cannot write argument '$value'"
    }
  }
  emit [join $words " "]
}

set sandbox [interp create]
interp alias $sandbox render {} render
foreach kind {ports pins cells nets clocks lib_cells lib_pins} {
  $sandbox eval [list proc get_$kind {args} [format {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} { error "get_%1$s: only a plain list of patterns can be written" }
    lmap pattern [lindex $args 0] { string cat @%1$s@ $pattern }
  } $kind]]
}
foreach kind {all_inputs all_outputs all_clocks all_registers} {
  $sandbox eval [list proc $kind {args} [format {
    if {[llength $args]} { error "%1$s: options cannot be written" }
    return @%1$s@
  } $kind]]
}
$sandbox eval {
  proc unknown {command args} {
    render $command $args
  }
}
$sandbox eval [list set ::clock_tree_built 1]

# at_mean_arrival and the file that defines it come from the sign-off command; the file names the
# register of each corner instead, in a variable that its head sets
proc arrival_reference {clock} {
  global final
  if {!$final} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin @reference@$clock]
}
interp alias $sandbox at_mean_arrival {} arrival_reference

proc reference_comment {} {
  global final options arrivals
  if {!$final} {
    emit "# draft for the arrival measurement: the port delays count from the clock edge"
    return
  }
  emit "# sign-off counts the port delays from the register nearest the mean clock arrival at each corner, so"
  emit "# the file holds that register for both corners and takes the slow one unless mangart_dsc_corner is set"
  emit "# to fast before it is read. arrivals of the rising edge in ps, measured by flow/clock_arrival.tcl"
  emit "# under make views, one corner in each session, on these files:"
  foreach file [concat [list [dict get $options -netlist]] [dict get $options -parasitics]] {
    emit "#   [file tail $file], md5 [lindex [exec md5sum $file] 0]"
  }
  emit "if {!\[info exists ::mangart_dsc_corner\]} {"
  emit "  set ::mangart_dsc_corner slow"
  emit "}"
  foreach clock [lsort [dict keys [dict get $arrivals slow]]] {
    set figures [choose_reference $clock]
    set choice {}
    foreach corner {slow fast} label {SS FF} {
      dict with figures $corner {
        emit [format "# %s %s: %s early %.2f late %.2f, mean %.2f" $clock $label $pin $early $late $mean]
        lappend choice $corner $pin
      }
    }
    emit "set ::mangart_dsc_reference($clock) \[get_pins \[dict get [list $choice] \$::mangart_dsc_corner\]\]"
  }
}

proc source_file {sandbox file} {
  if {[file dirname [file normalize $file]] ne [file dirname [file normalize $::source_sdc]]} {
    reference_comment
  } else {
    run_file $sandbox $file
  }
}
interp alias $sandbox source {} source_file $sandbox

# comments go out with the commands that follow them; a paragraph that writes nothing drops its comments
proc run_file {sandbox file} {
  global pending paragraph_emitted lines read_files
  lappend read_files [file tail $file]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set previous [$sandbox eval {info script}]
  $sandbox eval [list info script $file]
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {$paragraph_emitted && [lindex $lines end] ne ""} {
          lappend lines ""
        }
        set pending {}
        set paragraph_emitted 0
        continue
      }
      if {[string match #* $trimmed]} {
        lappend pending $trimmed
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set words [string trim $command]
    set command ""
    if {[catch {$sandbox eval $words} message]} {
      error "[file tail $file]: $message\n  in: $words"
    }
  }
  if {$command ne ""} {
    error "[file tail $file]: command not complete at the end"
  }
  $sandbox eval [list info script $previous]
}

set read_files {}
run_file $sandbox $source_sdc
while {[llength $lines] && [lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set head [list \
  "# generated by flow/view_sdc.tcl from [join $read_files { and }]; edit those and run make views" \
  "set_units -time ps -capacitance fF" \
  ""]
set channel [open $out.part w]
puts $channel [join [concat $head $lines] \n]
close $channel
file rename -force $out.part $out
