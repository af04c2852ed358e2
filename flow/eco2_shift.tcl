# Shift-mode timing for the threshold swap
# Runs beside flow/eco2.tcl, which sends it each batch on standard input.

set input $::env(ECO_BASE)
source flow/setup.tcl
source flow/eco2_check.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO2_SHIFT_SDC)
log_constraints $::env(ECO2_SHIFT_SDC)

# Record the starting point
set margin $::env(ECO2_SETUP_MARGIN)
set before [setup_under $margin]
set ::electrical_before [electrical_violators]
foreach pin [reference_pins] {
  puts "eco2_shift: reference $pin"
}
puts "eco2_shift: ready, [dict size $before] endpoints under $margin ps"
flush stdout

# Answer the swap session
while {[gets stdin line] >= 0} {
  switch -- [lindex $line 0] {
    swap {
      apply_swaps [lrange $line 1 end]
    }
    check {
      foreach miss [batch_misses $margin $before] {
        puts "eco2_shift: miss $miss"
      }
    }
    summary {
      foreach corner {slow fast} {
        puts "eco2_shift: worst $corner [worst_slack $corner max] [worst_slack $corner min]"
      }
      puts "eco2_shift: under [dict size [setup_under $margin]]"
      puts "eco2_shift: bins [slack_bins slow]"
    }
    quit {
      puts "eco2_shift: done"
      flush stdout
      break
    }
    default {
      puts "eco2_shift: unknown request $line"
    }
  }
  puts "eco2_shift: done"
  flush stdout
}
exit
