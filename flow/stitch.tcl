# Scan chains stitched by placement: chains 0 to 5 on clk_dsp, 6 on clk_reg, 7 on tck, each within one clock.
# Sourced by place.tcl after global placement; writes $build/scan_chains.txt, one line a flop, in shift order.

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates, and whether the path inverts.
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* { set iterm [$inst findITerm A] }
      sg13g2_inv_* { set iterm [$inst findITerm A]; set inverted [expr {!$inverted}] }
      default { error "clock net [$net getName] is driven by $master ([$inst getName])" }
    }
  }
  error "clock path of [[$iterm getInst] getName] is deeper than 64 cells"
}

# A synchronizer's first stage, which may not end a chain
proc first_stage {name} {
  return [expr {[string match *.meta* $name] || [regexp {u_reset_[a-z]+\.stage\[0\]} $name]}]
}

proc sort_by_column {keyed} {
  return [lsort -command {apply {{a b} {
    set c [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$c ? $c : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed]
}

proc stitch_chains {out} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  array set domain_chains {clk_dsp {0 1 2 3 4 5} clk_reg {6} tck {7}}
  foreach clock [array names domain_chains] {
    set flops($clock,0) {}
    set flops($clock,1) {}
  }
  set scan_enable NULL
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && $scan_enable eq "NULL"} {
      set scan_enable [[$inst findITerm SCE] getNet]
    }
    if {![string match sg13g2_sdf* $master]} continue
    lassign [clock_root [$inst findITerm CLK]] clock inverted
    if {![info exists domain_chains($clock)]} {
      error "[$inst getName] is clocked from $clock, which has no chain"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock,$inverted) [list $inst $x $y]
  }
  if {$scan_enable eq "NULL"} {
    error "no clock gate shows the scan enable net"
  }

  set report [open $out.partial w]
  set lengths {}
  foreach clock {clk_dsp clk_reg tck} {
    set chains $domain_chains($clock)
    set count [llength $chains]
    # Falling-edge flops shift first, so that a chain changes edge once
    set all [concat $flops($clock,1) $flops($clock,0)]
    set falling [llength $flops($clock,1)]
    if {$count > 1 && $falling} {
      error "$clock has $falling falling-edge flops and more than one chain"
    }
    # Cut into $count groups of equal length by x, each in serpentine order
    set by_x [lsort -integer -index 1 $all]
    set total [llength $by_x]
    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set group [lrange $by_x $first $last]
      if {$count == 1} {
        set order [concat [serpentine_sorted $flops($clock,1) $dbu] [serpentine_sorted $flops($clock,0) $dbu]]
      } else {
        set order [serpentine_sorted $group $dbu]
      }
      # No chain ends on a synchronizer's first stage
      if {[first_stage [[lindex $order end] getName]]} {
        set moved [lindex $order end]
        set order [linsert [lrange $order 0 end-1] 0 $moved]
      }
      if {[first_stage [[lindex $order end] getName]]} {
        error "chain [lindex $chains $c] ends on a synchronizer's first stage"
      }
      connect_chain [lindex $chains $c] $order $scan_enable
      lappend lengths [lindex $chains $c] [llength $order]
      foreach inst $order {
        set edge [expr {[lsearch -exact [lmap f $flops($clock,1) {lindex $f 0}] $inst] >= 0 ? "fall" : "rise"}]
        puts $report "[lindex $chains $c] $clock $edge [$inst getName]"
      }
    }
  }
  close $report
  file rename -force $out.partial $out
  return $lengths
}

proc serpentine_sorted {flops dbu} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set col [expr {int($x / (40.0 * $dbu))}]
    lappend keyed [list $col [expr {$col % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [sort_by_column $keyed] {lindex $item 2}]
}

# scan_in[i] -> SCD of the first flop, Q -> SCD of the next, the last Q -> scan_out[i]; every SCE on the scan enable
proc connect_chain {index order scan_enable} {
  global block
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is not a port"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $net
  }
  foreach inst $order {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName]/$pin is already connected"
      }
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }
  # The port was tied low: the tie cell's output (or the port buffer's input) moves to the last flop
  set port_net [$out_term getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $out_term disconnect
    $out_term connect $net
  }
  # A tie cell left without loads goes
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$tie_net getBTerms]]} {
      set ties {}
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          lappend ties $inst
        }
      }
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
