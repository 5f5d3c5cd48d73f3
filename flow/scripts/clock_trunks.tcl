# ==============================================================================
# clock_trunks.tcl : which clock nets are trunks
# ==============================================================================

# A trunk is a clock net that drives the input of a buffer, an inverter or a
# clock gate, whether or not it also reaches a register clock pin. A clock
# gate is told by its Liberty model: a clock pin that is no register's clock
# pin. Such a cell counts only as a stage of the tree, whose output drives a
# net: the tree builder's dummy loads (clkload*), buffers and inverters with
# their outputs open that trim a leaf's load, leave the leaf a leaf. An SRAM's clock pin and, at the top, a partition's clock port are
# register clock pins, so the net into them is a leaf. The clock tree stage
# gives the trunks their rule, the route stage routes them alone, and the
# trunk audit checks them, all by this one test. It needs the Liberty models
# read.

namespace eval clock_trunks {
  variable trunk_masters [dict create]
}

# The master's input pins that make the net driving them a trunk
proc clock_trunks::trunk_pins { master } {
  variable trunk_masters
  set name [$master getName]
  if { [dict exists $trunk_masters $name] } {
    return [dict get $trunk_masters $name]
  }
  set pins {}
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $cell != "" } {
    set stage [expr {[$cell is_buffer] || [$cell is_inverter]}]
    foreach lib_pin [get_lib_pins -quiet */$name/*] {
      if { [get_property $lib_pin direction] != "input" } {
        continue
      }
      if { $stage || ([get_property $lib_pin is_clock]
                      && ![get_property $lib_pin is_register_clock]) } {
        dict set pins [get_name $lib_pin] 1
      }
    }
  }
  dict set trunk_masters $name $pins
  return $pins
}

# 1 for an instance whose output drives a net with a load or a port
proc clock_trunks::drives_net { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        return 1
      }
    }
  }
  return 0
}

# 1 for a clock net that drives a buffer, inverter or clock gate input of a
# stage of the tree
proc clock_trunks::is_trunk { net } {
  if { [$net getSigType] != "CLOCK" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists [trunk_pins [$inst getMaster]] [[$iterm getMTerm] getName]]
         && [drives_net $inst] } {
      return 1
    }
  }
  return 0
}

# Every trunk of the block
proc clock_trunks::nets { block } {
  set trunks {}
  foreach net [$block getNets] {
    if { [is_trunk $net] } {
      lappend trunks $net
    }
  }
  return $trunks
}

# Register clock pins on each trunk, as {net pins} with STA pins, for the
# flow's leaf buffers and the audit
proc clock_trunks::registers_on_trunks { block } {
  set on_trunks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net != "NULL" && [is_trunk $net] } {
      dict lappend on_trunks $net $pin
    }
  }
  return $on_trunks
}
