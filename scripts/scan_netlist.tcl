read_db $::env(KFIT_ODB)
set block [ord::get_db_block]

# NETLIST
write_verilog $::env(KFIT_NETLIST)

# MASTERS
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set out [open $::env(KFIT_MASTERS) w]
dict for {name count} $masters {
  puts $out "$name $count"
}
close $out

# CHAIN TRACE
# Each chain is walked back from its scan_out port to the port that feeds it, through scan
# flops (SI to QN, inverting), buffers and inverters, and gates whose other inputs are held by
# scan_mode or scan_en. Anything else ends the walk with a reason.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [$port getName] }
  }
  return ""
}

# Port that drives a net through buffers only, if any.
proc buffered_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [net_port $net]
    if {$port ne ""} { return $port }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc trace_chain {block out_port} {
  set flops {}
  set inversions 0
  set port [$block findBTerm $out_port]
  if {$port eq "NULL"} { return [list $flops $inversions "" "no port $out_port"] }
  set net [$port getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} { return [list $flops $inversions "" "unconnected pin"] }
    set source [net_port $net]
    if {$source ne ""} { return [list $flops $inversions $source ""] }
    if {[dict exists $seen [$net getName]]} { return [list $flops $inversions "" "loop at net [$net getName]"] }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} { return [list $flops $inversions "" "undriven net [$net getName]"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {[string match *INV $kind]} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(AND|NAND)[2-5]x} $master -> kind]} {
      set data {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input ne "NULL" && [buffered_port $input] in {scan_mode scan_en}} continue
        lappend data $input
      }
      if {[llength $data] != 1} {
        return [list $flops $inversions "" "$master [$inst getName] has [llength $data] data inputs"]
      }
      if {$kind eq "NAND"} { incr inversions }
      set net [lindex $data 0]
    } else {
      return [list $flops $inversions "" "cannot pass $master [$inst getName]"]
    }
  }
}

# LISTING AGAINST NETLIST
set listing [open $::env(KFIT_CHAINS)]
set chains {}
set listed {}
set chain ""
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length in_port out_port]} {
    dict set chains $chain [list $clock $length $in_port $out_port]
    dict set listed $chain {}
  } elseif {$chain ne "" && $line ne ""} {
    dict lappend listed $chain $line
  }
}
close $listing

set out [open $::env(KFIT_TRACE) w]
dict for {chain record} $chains {
  lassign $record clock length in_port out_port
  set names [dict get $listed $chain]
  set problems {}
  if {[llength $names] != $length} {
    lappend problems "listing names [llength $names] flops"
  }
  set missing 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} { incr missing }
  }
  if {$missing} { lappend problems "$missing listed flops are not scan flops of the netlist" }
  if {[$block findBTerm $in_port] eq "NULL"} { lappend problems "no port $in_port" }

  lassign [trace_chain $block $out_port] flops inversions source reason
  set traced {}
  foreach name [lreverse $flops] { lappend traced $name }
  set walk stopped
  if {$reason ne ""} {
    lappend problems "walk from $out_port stops: $reason"
  } elseif {$source ne $in_port} {
    lappend problems "walk from $out_port reaches $source"
  } else {
    set walk complete
    set index 0
    while {$index < [llength $traced] && [lindex $traced $index] eq [lindex $names $index]} { incr index }
    if {$index != [llength $traced] || $index != [llength $names]} {
      lappend problems "walk leaves the listing's order at flop $index"
    }
  }
  set status [expr {[llength $problems] ? "broken" : "ok"}]
  puts $out [join [list $chain $clock $length $in_port $out_port [llength $traced] $inversions $walk $status \
    [join $problems "; "]] "\t"]
}
close $out
