# ============================================================================
# scan.tcl : scan flop swap and chains stitched by location
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/4_pdn.odb
source flow/libraries.tcl
set_thread_count 8

set block [ord::get_db_block]
set db    [ord::get_db]

# Follows a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Returns the net on an output pin, creating one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- swap
# Every clk and hclk flop becomes its scan twin with the same connections. The
# tck registers control test and stay plain.
set scan_en [port_net scan_en]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk hclk}} continue

  set name  [$inst getName]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  lappend swapped [list $twin $domain]
}
puts "swapped [llength $swapped] flops to scan flops"
global_connect

# ---------------------------------------------------------------- first placement
global_placement -density $place_density -skip_io

# ---------------------------------------------------------------- chain order
# Flops are taken in bands 50 um high, west to east and back, so that each
# chain covers one stretch of the die. Chain 7 starts with the hclk flops.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / 50000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set core_flops {}
set bus_flops  {}
foreach entry $swapped {
  lassign $entry inst domain
  if {$domain eq "hclk"} {
    lappend bus_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set order [concat [serpentine $bus_flops] [serpentine $core_flops]]
set total [llength $order]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
if {[llength $bus_flops] > $base} {
  error "hclk flops ([llength $bus_flops]) exceed one scan chain ($base)"
}

# Chain 7 takes the first stretch, the others follow in order
set chain_order [list $scan_hclk_chain]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $scan_hclk_chain} {
    lappend chain_order $chain
  }
}
set chains [dict create]
set start 0
foreach chain $chain_order {
  set length [expr {$base + ($chain < $extra)}]
  dict set chains $chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# ---------------------------------------------------------------- stitch
proc first_stage {inst} {
  regexp {(^|\.)stage1(\W|$)} [string map {\\ {}} [$inst getName]]
}

set hclk_net [port_net hclk]
set tie_high ""
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  if {![llength $flops]} continue

  # A synchronizer's first stage never ends a chain: it trades places with the
  # nearest flop before it that is none
  set last [lindex $flops end]
  if {[first_stage $last]} {
    for {set index [expr {[llength $flops] - 2}]} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
    set flops [lreplace [lreplace $flops end end [lindex $flops $index]] $index $index $last]
  }

  set previous [port_net scan_in\[$chain\]]
  set domain   hclk
  foreach inst $flops {
    set here [expr {[lsearch -exact $bus_flops $inst] >= 0 ? "hclk" : "clk"}]

    # Lockup latch where the chain passes from hclk to clk, open while hclk is low
    if {$domain eq "hclk" && $here eq "clk" && $chain == $scan_hclk_chain && [llength $bus_flops]} {
      if {$tie_high eq ""} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_high [output_net $tie L_HI]
      }
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $hclk_net
      [$latch findITerm RESET_B] connect $tie_high
      set previous [output_net $latch Q]
    }
    set domain $here

    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # Synthesis ties the scan outputs low. Where that tie net has other loads it
  # stays, but under a name of its own, so that no internal net bears the
  # port's name.
  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    if {[$tied getName] eq [$out getName]} {
      $tied rename scan_tie_$chain
    }
  }
  $out connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}
global_connect

write_db  $build/5_scan.odb
write_def $build/5_scan.def
