# ==============================================================================
# end_chain_on_sync.tcl : scan chain cut short on a synchronizer first stage
# ==============================================================================

# The scan output of the chain that holds the reset synchronizer is moved to
# the output of its first stage, so check_floorplan must refuse the database.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set first [$block findInst $::env(SYNC_FIRST_STAGE)]
if { $first == "NULL" } {
  utl::error FLW 192 "no instance $::env(SYNC_FIRST_STAGE)"
}
set first_net [[$first findITerm Q] getNet]

# Follow the chain through scan inputs, buffers and delay cells to its port
set pending [list $first_net]
set seen {}
set port NULL
while { [llength $pending] > 0 && $port == "NULL" } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [lsearch -exact $seen $net] >= 0 } {
    continue
  }
  lappend seen $net
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out\\\[*" [$bterm getName]] } {
      set port $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SCD" || [string match sg13g2_buf_* [[$inst getMaster] getName]]
         || [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
      foreach output {Q X} {
        set out [$inst findITerm $output]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
if { $port == "NULL" } {
  utl::error FLW 193 "no scan output after [$first getName]"
}

$port disconnect
$port connect $first_net
utl::report "[$port getName] moved to the output of [$first getName]"
write_db $::env(STAGE_OUTPUT)
