# RESET PINS IN TEST MODE
# While scan_mode is 1 each reset pin passes straight through. The gate behind each
# synchronizer is the AND2 of its QN and a copy of NOT scan_mode, the active-high internal
# reset, and the new term is NOT (NOT scan_mode OR pin). Its spares come from any group,
# since the synchronizers sit outside the register region.
foreach domain {sclk fclk pclk} {
  puts "METAL_ECO: paths from the $domain reset synchronizer on the base"
  report_checks -path_delay max -from [get_cells u_${domain}_reset.stage2*] -digits 1
  report_checks -path_delay min -from [get_cells u_${domain}_reset.stage2*] -digits 1
}

free_spares {^spare_[a-z0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$}

proc low_net {net what} {
  if {[is_high $net]} {
    error "$what [$net getName] reaches above the change's layers"
  }
  return $net
}

# Every load of the synchronizer's QN, behind its buffers and inverters, is a scan input, the
# gate at a chain's end, or a reset gate. Anything else would take the old reset and ends the
# change.
proc reset_gates {q_net domain} {
  set gates {}
  set level [list [list $q_net 0]]
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match "scan_out_gate_*" [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        } elseif {!$inverted && [string match "AND2*" $master]} {
          lappend gates [list $inst $pin]
        } else {
          error "the $domain synchronizer reaches [$inst getName] ($master) at $pin"
        }
      }
    }
    set level $next
  }
  if {[llength $gates] == 0} {
    error "the $domain synchronizer drives no reset gate"
  }
  return $gates
}

# Each gate's output moves to a new net, and an OR2 of it and the new term drives the old net.
foreach domain {sclk fclk pclk} {
  set stage1 [$block findInst "u_${domain}_reset.stage1\$_DFF_P_"]
  set stage2 [$block findInst "u_${domain}_reset.stage2\$_DFF_P_"]
  if {$stage1 eq "NULL" || $stage2 eq "NULL"} {
    error "no synchronizer flops of the $domain reset"
  }
  set pin [low_net [[$stage1 findITerm D] getNet] "the $domain reset pin"]
  set index 0
  foreach item [reset_gates [[$stage2 findITerm QN] getNet] $domain] {
    lassign $item gate q_pin
    set not_scan [low_net [[$gate findITerm [expr {$q_pin eq "A" ? "B" : "A"}]] getNet] "NOT scan_mode"]
    set net [low_net [[$gate findITerm Y] getNet] "the $domain reset"]
    set name eco_reset_${domain}_$index
    set held [new_net ${name}_held]
    attach $gate Y $held
    set term [place_gate nor2 [list $not_scan $pin] [centre $stage1] ${name}_pin]
    set joined [place_gate or2 [list $held [[$term findITerm Y] getNet]] [centre $gate] ${name}_joined]
    set spare_output [[$joined findITerm Y] getNet]
    attach $joined Y $net
    odb::dbNet_destroy $spare_output
    dict unset touched ${name}_joined
    puts "METAL_ECO: $domain reset cut at [$net getName] behind [$gate getName]"
    incr index
  }
}
