# CLOCK GATING
# A flop counts as gated when its clock pin reaches a clock gate output,
# looking through buffers and inverters. The pass-through pipeline and the
# reset synchronizers are not the head's own flops and are left out.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      return "cell [$master getName]"
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return undriven
}

set flop_count 0
set flop_gated 0
set own_count 0
set own_gated 0
array set left_out {pass_through 0 synchronizer 0}
array set ungated_sources {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "clock_gating: register $name has no clock pin"
  }
  set source [clock_source $clock_pin]
  set gated [expr {$source eq "gate"}]
  incr flop_count
  incr flop_gated $gated
  if {[string match u_noc.* $name]} {
    incr left_out(pass_through)
    set flop_class($inst) pass_through
    continue
  }
  if {[string match u_core_reset.* $name] || [string match u_ctl_reset.* $name]} {
    incr left_out(synchronizer)
    set flop_class($inst) synchronizer
    continue
  }
  incr own_count
  incr own_gated $gated
  set flop_class($inst) [expr {$gated ? "own_gated" : "own_ungated"}]
  if {!$gated} {
    regsub {\.[^.]*$} $name {} unit
    if {[regexp {^_} $name]} {
      set unit "(unnamed)"
    }
    set key "$unit, $source"
    if {![info exists ungated_sources($key)]} {
      set ungated_sources($key) 0
    }
    incr ungated_sources($key)
  }
}
if {$own_count == 0} {
  error "clock_gating: no flops found"
}
