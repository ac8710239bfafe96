read_db $::env(FINAL_INPUT_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FINAL FAIL: $message"
}

# Routed signal nets and the size of their wire encodings. Fill must leave
# both unchanged. The encoding size is no length: the routed length is
# written to the log by flow/wire_length.py once the database is written
# (flow/final.mk).
proc wiring {block} {
  set nets 0
  set entries 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr entries [$wire length]
    }
  }
  return [list $nets $entries]
}

# FILLER CELLS
set wiring_before [wiring $block]
filler_placement $::env(FILL_CELLS)
set wiring_after [wiring $block]
if {$wiring_before ne $wiring_after} {
  fail "signal wiring changed during fill: [lindex $wiring_before 0] routed nets before, [lindex $wiring_after 0] after"
} else {
  puts "signal wiring unchanged by fill: [lindex $wiring_after 0] routed nets"
}

# SUPPLIES
# Fill and decap cells arrive without supply connections.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "unconnected supply pins: $unconnected"
if {$unconnected} {
  fail "$unconnected supply pins are not connected"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
dict for {type count} $counts {
  puts "instances $type: $count"
}

if {$failures} {
  error "final stage: $failures checks failed"
}

# OUTPUTS
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)

# Tap cells, fillers and decaps have no function and no model.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(FINAL_NETLIST)
