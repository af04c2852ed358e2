# Scan chain trace of bpu
# Reads SCAN_DB and writes SCAN_OUT/chains.txt and one flop list per chain.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
set chains 8
set errors 0

proc fail {message} {
  global errors
  puts "scan_chains: ERROR $message"
  incr errors
}

# Follow a net back through buffers and inverters
# Returns the kind of the source (port, flop, gate or open), the port name
# or instance, and the number of inverters passed, modulo 2.
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list open [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inversions [expr {1 - $inversions}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list gate $inst $inversions]
    }
    if {$net eq "NULL"} {
      return [list open "" $inversions]
    }
  }
  return [list open "" $inversions]
}

# Follow a clock net back through the tree and gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    set net [$pin getNet]
  }
  return ""
}

# Find the source of every scan flop's SI
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} {
      set source($inst) [list open "" 0]
    } else {
      set source($inst) [trace_back $si]
    }
  }
}
puts "scan_chains: [llength $flops] scan flops"

# Walk each chain back from its scan_out gate
set expected_clock {clk clk clk clk clk clk clk hclk}
set summary [open $out/chains.txt w]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  lassign [trace_back [$bterm getNet]] kind gate inversions
  if {$kind ne "gate" || ![string match AND2* [[$gate getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by an AND2 gate"
    continue
  }

  # Tell the scan_en input of the gate from the chain input
  set tail ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set found [trace_back [$iterm getNet]]
    if {[lindex $found 0] eq "port" && [lindex $found 1] eq "scan_en"} {
      continue
    }
    set tail $found
  }
  if {$tail eq ""} {
    fail "scan_out\[$chain\] gate has no chain input"
    continue
  }
  set inversions [expr {($inversions + [lindex $tail 2]) % 2}]

  # Step from flop to flop until scan_in
  set order {}
  set link $tail
  while {[lindex $link 0] eq "flop"} {
    set flop [lindex $link 1]
    if {[info exists visited($flop)]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    set visited($flop) $chain
    set order [linsert $order 0 $flop]
    set link $source($flop)
    set inversions [expr {($inversions + 1 + [lindex $link 2]) % 2}]
  }
  if {[lindex $link 0] ne "port" || [lindex $link 1] ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at [lindex $link 0] [lindex $link 1], not at scan_in\[$chain\]"
    continue
  }

  # Check the clock domain of every flop
  set wrong 0
  foreach flop $order {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne [lindex $expected_clock $chain]} {
      incr wrong
    }
  }
  if {$wrong > 0} {
    fail "chain $chain has $wrong flops not clocked by [lindex $expected_clock $chain]"
  }

  set list [open $out/chain$chain.txt w]
  foreach flop $order {
    puts $list [$flop getName]
  }
  close $list
  incr total [llength $order]
  puts $summary "$chain [llength $order] $inversions [lindex $expected_clock $chain]"
  puts "scan_chains: chain $chain has [llength $order] flops on [lindex $expected_clock $chain], inversion parity $inversions"
}
close $summary

# Every scan flop must sit on exactly one chain
# Flops named in SCAN_SKIP (the spare flops) must sit on none, with SI and
# SE held by a tie cell.
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]
set off 0
set unlisted {}
foreach flop $flops {
  set listed 0
  foreach pattern $skip {
    if {[string match $pattern [$flop getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    if {![info exists visited($flop)]} {
      lappend unlisted [$flop getName]
    }
    continue
  }
  incr off
  if {[info exists visited($flop)]} {
    fail "[$flop getName] is named in SCAN_SKIP but sits on chain $visited($flop)"
    continue
  }
  set tied 1
  foreach pin {SI SE} {
    lassign [trace_back [[$flop findITerm $pin] getNet]] kind driver
    if {$kind ne "gate" || ![string match TIE* [[$driver getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    puts "scan_chains: [$flop getName] off the chains (SCAN_SKIP), SI and SE tied"
  } else {
    fail "[$flop getName] is named in SCAN_SKIP but its SI or SE is not tied"
  }
}
if {[llength $unlisted]} {
  fail "[llength $unlisted] scan flops are on no chain: [lrange $unlisted 0 4]"
}
if {$errors > 0} {
  puts "scan_chains: FAIL with $errors errors"
  exit 1
}
puts "scan_chains: $total flops on $chains chains[expr {$off ? ", $off left off by SCAN_SKIP" : ""}]"
