# Insertion delay and skew of each clock at its register and SRAM clock pins, one corner a session
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/cts.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
source flow/setup.tcl
set_thread_count $thread_count

# limits
set clock_names [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : {clk_dsp clk_reg tck}}]
set limit(insertion) 3.0
set limit(skew) 0.6

# CHECK_LIMITS may make a limit stricter, never looser (CHECK_LIMITS="skew 0.1")
if {[info exists ::env(CHECK_LIMITS)]} {
  foreach {name value} $::env(CHECK_LIMITS) {
    if {![info exists limit($name)] || ![string is double -strict $value] || $value > $limit($name)} {
      error "CHECK_LIMITS: '$name $value' is no stricter limit of [array names limit]"
    }
    set limit($name) $value
  }
}

if {![info exists cell_lib($corner)]} {
  error "corner '$corner' is none of [array names cell_lib]"
}
if {![file exists $database]} {
  error "$database does not exist"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Placement parasitics on a database without wires, else extracted ones
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set failures 0
proc verdict {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr ::failures
  }
}

sta::worst_slack_cmd max
foreach clock_name $clock_names {
  # A built tree: only buffers and inverters on the port's own net
  set term [$block findBTerm $clock_name]
  if {$term eq "NULL"} {
    error "no port $clock_name"
  }
  set direct {}
  foreach iterm [[$term getNet] getITerms] {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend direct "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  verdict $clock_name/tree/$corner [expr {[llength $direct] == 0}] \
    "[llength $direct] clock pins on the port's own net[expr {[llength $direct] ? ", such as [lrange $direct 0 2]" : ""}]"

  # Sinks: register clock pins, and every clock pin of an SRAM that the clock reaches
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] register
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set sinks [get_full_name $pin] sram
      }
    }
  }

  # Latest arrival of the clock's rising edge at a pin, propagated through the tree
  proc latency {pin} {
    set latest ""
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $::clock_name} continue
          if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
          }
        }
        $paths finish
      }
    }
    return $latest
  }

  set arrivals {register {} sram {}}
  set unreached {}
  dict for {name kind} $sinks {
    set time [latency [get_pins $name]]
    if {$time eq ""} {
      lappend unreached $name
    } else {
      dict lappend arrivals $kind [list [sta::time_sta_ui $time] $name]
    }
  }
  set want_sram [expr {$clock_name eq "clk_dsp"}]
  verdict $clock_name/sinks/$corner [expr {[dict size $sinks] > 0 && [llength $unreached] == 0 && ([llength [dict get $arrivals sram]] > 0) == $want_sram}] \
    "[dict size $sinks] clock pins, [llength [dict get $arrivals sram]] of them on SRAMs, [llength $unreached] without a propagated arrival[expr {[llength $unreached] ? ", such as [lrange $unreached 0 2]" : ""}]"

  # Table of late arrivals in ns
  puts [format "\n%s at the %s corner, %s, %s, the SDC's derates, late arrivals in ns" $clock_name $corner $database $parasitics]
  puts [format "%-10s %7s %9s %7s %7s %7s" sinks count earliest mean latest spread]
  dict set arrivals all [concat [dict get $arrivals register] [dict get $arrivals sram]]
  foreach kind {register sram all} {
    set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
    if {![llength $sorted]} continue
    set times [lmap item $sorted {lindex $item 0}]
    puts [format "%-10s %7d %9.3f %7.3f %7.3f %7.3f" $kind [llength $sorted] [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  puts ""

  set sorted [lsort -real -index 0 [dict get $arrivals all]]
  if {[llength $sorted]} {
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    verdict $clock_name/insertion/$corner [expr {$latest <= $limit(insertion)}] [format "%.3f ns at %s, limit %.2f ns" $latest $last $limit(insertion)]
    verdict $clock_name/skew/$corner [expr {$latest - $earliest <= $limit(skew)}] \
      [format "%.3f ns from %s to %s, limit %.2f ns" [expr {$latest - $earliest}] $first $last $limit(skew)]
    puts [format "figures %s %s insertion_ns %.3f skew_ns %.3f sinks %d" $corner $clock_name $latest [expr {$latest - $earliest}] [llength $sorted]]
  }
}

puts "clock_check $corner: $failures failed"
if {$failures} {
  exit 1
}
