# INPUTS
set results $::env(RESULTS_DIR)
set database [file join $results [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "3_place.odb"}]]
set listing [file join $results chains.txt]
set core_chains 7
set failures {}

# NETLIST TRACING
proc fail {message} {
  lappend ::failures $message
}

# Buffers from the port buffering, the repairs and the clock tree are looked
# through: a chain link or the scan enable may pass any number of them.
proc buffer_input {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* - sg13g2_dlygate4sd* { return A }
    sg13g2_*lgcp_* { return CLK }
  }
  return ""
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [buffer_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {$pin eq "A" && [buffer_input $inst] eq "A"} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $sinks
}

# DATABASE AND CHAIN LIST
if {[catch {read_db $database} message]} {
  puts "SCAN CHECK FAIL cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
array set listed {}
if {[catch {open $listing} file]} {
  fail "no chain list $listing"
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      lappend listed($chain) $name
    }
  }
  close $file
}

# FLIP-FLOPS
set scan_flops {}
set plain {}
set enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  lappend scan_flops $inst
  set enable [source_port [[$inst findITerm SCE] getNet]]
  if {$enable ne "scan_en"} {
    lappend enables "[$inst getName] from '$enable'"
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flip-flops are not scan flip-flops: [join [lrange $plain 0 4] {, }]"
}
if {[llength $enables]} {
  fail "[llength $enables] scan enables do not come from scan_en: [join [lrange $enables 0 4] {, }]"
}

# TRACE EACH CHAIN
array set chain_of {}
set lengths {}
for {set k 0} {$k <= $core_chains} {incr k} {
  set domain [expr {$k < $core_chains ? "clk_core" : "clk_fab"}]
  set input [$block findBTerm "scan_in\[$k\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $k: scan_in\[$k\] is missing or unconnected"
    lappend lengths 0
    continue
  }

  set order {}
  set foreign {}
  set net [$input getNet]
  set from "scan_in\[$k\]"
  while {1} {
    set flops {}
    set ports {}
    foreach sink [chain_sinks $net] {
      lassign $sink kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $flops] == 0 && $ports eq [list "scan_out\[$k\]"]} {
      break
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      set names {}
      foreach inst $flops {
        lappend names [$inst getName]
      }
      fail "chain $k breaks after $from: it reaches [llength $flops] scan inputs ([join [lrange $names 0 3] {, }]) and ports {$ports}"
      break
    }
    set inst [lindex $flops 0]
    if {[info exists chain_of($inst)]} {
      fail "chain $k reaches [$inst getName] again, which is already on chain $chain_of($inst)"
      break
    }
    set chain_of($inst) $k
    lappend order [$inst getName]
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $domain} {
      lappend foreign "[$inst getName] from '$clock'"
    }
    set from [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $k breaks after $from: Q is unconnected"
      break
    }
  }

  lappend lengths [llength $order]
  if {[llength $foreign]} {
    fail "chain $k has [llength $foreign] flip-flops not clocked from $domain: [join [lrange $foreign 0 2] {, }]"
  }
  if {[llength $order] && [string match *first_stage* [lindex $order end]]} {
    fail "chain $k ends on the synchronizer stage [lindex $order end]"
  }
  if {![info exists listed($k)]} {
    fail "chain $k is not in the chain list"
  } elseif {$listed($k) ne $order} {
    for {set i 0} {[lindex $listed($k) $i] eq [lindex $order $i]} {incr i} {}
    set listed_name [expr {$i < [llength $listed($k)] ? [lindex $listed($k) $i] : "the end"}]
    set traced_name [expr {$i < [llength $order] ? [lindex $order $i] : "the end"}]
    fail "chain $k differs from the chain list at position $i: $listed_name listed, $traced_name traced"
  }
}

# COVERAGE AND BALANCE
set missing {}
foreach inst $scan_flops {
  if {![info exists chain_of($inst)]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flip-flops are on no chain: [join [lrange $missing 0 4] {, }]"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
  fail "clk_core chains range from $shortest to $longest flip-flops"
}

# VERDICT
foreach failure $failures {
  puts "SCAN CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "SCAN CHECK FAILED with [llength $failures] failures, chain lengths $lengths"
  exit 1
}
puts "SCAN CHECK PASS [llength $scan_flops] scan flip-flops on [llength $lengths] chains, lengths $lengths"
