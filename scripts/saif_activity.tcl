# Net activity from the simulator's SAIF onto the pins of the layout

# The SAIF lists nets, while read_saif looks for pins of instances, so we
# give every pin of each net the net's density and duty. Nets inside the SRAM
# models are left out with their instances. A file that does not fit the
# layout raises an error, which the caller reports.
proc annotate_saif {saif scope} {
  set file [open $saif]
  set stack {}
  set duration 0
  set nets 0
  set found 0
  set pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale] && $timescale ne "1 ps"} {
      close $file
      error "$saif: time scale $timescale, not 1 ps"
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack $name
      continue
    }
    if {$line eq "(NET"} {
      lappend stack NET
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {$stack ne [list {*}$scope NET]
        || ![regexp {^\(([^ ()]+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name t1 tc]} {
      continue
    }

    incr nets
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} {
      continue
    }
    incr found
    set net_pins [get_pins -quiet -of_objects $net]
    if {[llength $net_pins] == 0} {
      continue
    }
    incr pins [llength $net_pins]
    set_power_activity -pins $net_pins -density [expr {double($tc) / $duration}] \
      -duty [expr {double($t1) / $duration}]
  }
  close $file

  puts "activity: $found of $nets nets found, $pins pins annotated, [expr {$duration / 1e3}] ns"
  if {$nets == 0 || $found < 0.99 * $nets} {
    error "$saif: only $found of $nets nets match the layout"
  }
}
