# ==============================================================
# scan.tcl
# Clock leaves and scan chain of the new flops
# ==============================================================

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
source eco/common.tcl

read_db $eco_dir/8_1_patch.odb
set block [ord::get_db_block]

proc microns {point} {
  return [format "(%.2f, %.2f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Registers by RTL name, with the new flops
set registers [dict create]
set new_flops {}
foreach inst [$block getInsts] {
  if {![cone_is_cut [$inst getMaster]] || [$inst findITerm CLK] eq "NULL"} continue
  dict set registers [cone_plain [cone_rtl_name $inst]] $inst
  if {[odb::dbIntProperty_find $inst eco1] ne "NULL"} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
if {![llength $new_flops]} {
  error "scan: no new flop in $eco_dir/8_1_patch.odb"
}

# ==============================================================
# Clock leaves
# ==============================================================

# Each new flop takes the leaf that clocks most of its peers, the state
# registers of its own engine. The leaf must reach the clock port
# through buffers alone, so that the flop sees every edge.
proc clock_root {net} {
  set stages 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "scan: clock net [$net getName] has no driver"
      }
      return [list [[lindex $ports 0] getName] $stages]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [list "" $stages [[$driver getInst] getName]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr stages
  }
}

set leaves [open $report_dir/eco_clock.rpt w]
puts $leaves "Clock leaves of the new flops"
puts $leaves ""
set locations [dict create]
foreach flop $new_flops {
  set name [cone_plain [cone_rtl_name $flop]]
  set index ""
  foreach pattern $::env(ECO_NEW_REGISTERS) {
    if {[regexp [cone_pattern $pattern] $name -> index]} break
  }
  if {$index eq ""} {
    error "scan: $name matches none of the expected new registers"
  }

  set peers {}
  foreach pattern $::env(ECO_CLOCK_PEERS) {
    set expression [cone_pattern $pattern $index]
    dict for {peer inst} $registers {
      if {[regexp $expression $peer] && $inst ni $new_flops} {
        lappend peers $inst
      }
    }
  }
  if {![llength $peers]} {
    error "scan: no clock peer of $name"
  }

  set by_leaf [dict create]
  set sx 0
  set sy 0
  foreach peer $peers {
    set net [[$peer findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan: peer [cone_plain [$peer getName]] has no clock"
    }
    dict lappend by_leaf [$net getName] $peer
    lassign [center $peer] x y
    incr sx $x
    incr sy $y
  }
  dict set locations $flop [list [expr {$sx / [llength $peers]}] [expr {$sy / [llength $peers]}]]

  set leaf ""
  dict for {net_name members} $by_leaf {
    if {$leaf eq "" || [llength $members] > [llength [dict get $by_leaf $leaf]]} {
      set leaf $net_name
    }
  }
  set leaf_net [$block findNet $leaf]
  lassign [clock_root $leaf_net] root stages gate
  if {$root ne $::env(ECO_CHAIN_DOMAIN)} {
    error "scan: leaf $leaf of $name is not an ungated leaf of $::env(ECO_CHAIN_DOMAIN) (stops at $gate)"
  }

  set sinks [llength [$leaf_net getITerms]]
  [$flop findITerm CLK] connect $leaf_net
  mark $leaf_net

  set members [dict get $by_leaf $leaf]
  set enable [[[lindex $members 0] findITerm SE] getNet]
  if {[$flop findITerm SE] ne "NULL"} {
    if {$enable eq "NULL"} {
      error "scan: peer [cone_plain [[lindex $members 0] getName]] has no scan enable"
    }
    [$flop findITerm SE] connect $enable
    mark $enable
  }

  puts $leaves "$name"
  puts $leaves "  leaf        $leaf ([expr {$sinks - 1}] sinks before, driven by [[[driver_of $leaf_net] getInst] getName])"
  puts $leaves "  reason      clocks [llength $members] of the [llength $peers] peers, ungated from $root through $stages buffers"
  puts $leaves "  peers       [join [lmap peer $members {cone_plain [cone_rtl_name $peer]}] {, }]"
  set others {}
  foreach peer $peers {
    if {$peer ni $members} {
      lappend others [cone_plain [cone_rtl_name $peer]]
    }
  }
  if {[llength $others]} {
    puts $leaves "  other peers [join $others {, }]"
  }
  puts $leaves "  enable      [expr {$enable eq "NULL" ? "none" : [$enable getName]}]"
  puts $leaves "  location    [microns [dict get $locations $flop]] (center of the peers)"
}
close $leaves

# ==============================================================
# Chains as stitched
# ==============================================================

# A scan input reaches the next flop from the inverted output of the
# one before, at most through buffers and the delay cells of shift
# hold repair. The input that follows a flop is found by that path.
proc chain_sink {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        lappend found $pin
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: [llength $found] scan inputs follow net [$net getName]"
  }
  return [lindex $found 0]
}

proc chain_output {inst} {
  global block
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
    mark $net
  }
  return [$pin getNet]
}

# Every chain is traced from its input buffer and compared with the list.
proc trace_chain {chain members} {
  global block
  set inst [$block findInst scan_in_buffer_$chain]
  if {$inst eq "NULL"} {
    error "scan: no scan_in_buffer_$chain"
  }
  set net [[$inst findITerm Y] getNet]
  set position 0
  while {1} {
    set sink [chain_sink $net]
    set inst [$sink getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    if {[$inst getName] ne [lindex $members $position]} {
      error "scan: chain $chain has [$inst getName] at position $position, the list [lindex $members $position]"
    }
    set net [chain_output $inst]
    incr position
  }
  if {$position != [llength $members] || [$inst getName] ne "scan_out_buffer_$chain"} {
    error "scan: chain $chain ends after $position flops at [$inst getName], the list has [llength $members]"
  }
}

set stream [open $::env(ECO_BASE_CHAINS)]
set header [gets $stream]
set chains [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain domain position instance
  dict set domains $chain $domain
  dict lappend chains $chain $instance
}
close $stream

dict for {chain members} $chains {
  trace_chain $chain $members
}
set longest [tcl::mathfunc::max {*}[lmap members [dict values $chains] {llength $members}]]
puts "scan: [dict size $chains] chains traced as listed, longest $longest"

# ==============================================================
# Chain of the new flops
# ==============================================================

# The new flops join the one chain of their domain that passes nearest,
# each behind the member nearest to it.
set scan_flops {}
foreach flop $new_flops {
  if {[$flop findITerm SI] ne "NULL"} {
    lappend scan_flops $flop
  }
}

set best_chain ""
set best_cost -1
dict for {chain members} $chains {
  if {[dict get $domains $chain] ne $::env(ECO_CHAIN_DOMAIN)} continue
  set places [lmap member $members {center [$block findInst $member]}]
  set cost 0
  set nearest [dict create]
  foreach flop $scan_flops {
    lassign [dict get $locations $flop] fx fy
    set distance -1
    set index 0
    foreach place $places {
      lassign $place x y
      set d [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        dict set nearest $flop $index
      }
      incr index
    }
    incr cost $distance
  }
  if {$best_cost < 0 || $cost < $best_cost} {
    set best_cost $cost
    set best_chain $chain
    set best_nearest $nearest
  }
}
if {$best_chain eq ""} {
  error "scan: no chain of $::env(ECO_CHAIN_DOMAIN)"
}

# Insertion from the end of the chain, so that the positions still to
# come stay valid. Flops behind one member follow each other.
set members [dict get $chains $best_chain]
set order [lsort -integer -decreasing -unique [dict values $best_nearest]]
foreach position $order {
  set previous [$block findInst [lindex $members $position]]
  set behind {}
  foreach flop $scan_flops {
    if {[dict get $best_nearest $flop] == $position} {
      lappend behind $flop
    }
  }
  foreach flop $behind {
    set sink [chain_sink [chain_output $previous]]
    set net [$sink getNet]
    mark $net
    mark [chain_output $flop]
    $sink disconnect
    [$flop findITerm SI] connect $net
    $sink connect [chain_output $flop]
    set previous $flop
  }
  set members [linsert $members [expr {$position + 1}] {*}[lmap flop $behind {$flop getName}]]
}
dict set chains $best_chain $members
trace_chain $best_chain $members

set length [llength $members]
if {$length > $longest + $::env(ECO_CHAIN_GROWTH)} {
  error "scan: chain $best_chain grows to $length, over the longest $longest plus $::env(ECO_CHAIN_GROWTH)"
}

# ==============================================================
# Chain list
# ==============================================================

set chain_file [open $report_dir/scan_chains.tsv w]
puts $chain_file $header
set summary [open $report_dir/scan_chains.rpt w]
puts $summary [format "%-6s %-9s %7s  %s" chain domain length "first and last flop"]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set position 0
  foreach member $members {
    puts $chain_file "$chain\t[dict get $domains $chain]\t$position\t$member"
    incr position
  }
  puts $summary [format "%-6d %-9s %7d  %s %s" $chain [dict get $domains $chain] [llength $members] \
                   [lindex $members 0] [lindex $members end]]
}
close $chain_file
close $summary

set joined [open $report_dir/eco_chain.rpt w]
puts $joined "The new flops join chain $best_chain ($::env(ECO_CHAIN_DOMAIN)), which grows from [expr {$length - [llength $scan_flops]}] to $length flops; the longest chain before was $longest."
puts $joined ""
puts $joined [format "%-56s %8s  %s" flop position "behind"]
set members [dict get $chains $best_chain]
foreach flop $scan_flops {
  set position [lsearch -exact $members [$flop getName]]
  puts $joined [format "%-56s %8d  %s" [cone_plain [$flop getName]] $position [cone_plain [lindex $members [expr {$position - 1}]]]]
}
close $joined
puts "scan: [llength $scan_flops] flops join chain $best_chain, now $length long (longest before $longest)"
puts "scan: wires of $unrouted nets removed"

write_db $eco_dir/8_2_scan.odb
