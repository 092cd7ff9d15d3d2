proc hold_cell_slack {pin property} {
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Puts a delay cell in front of an endpoint pin: the smallest HB cell whose hold slack (plus offset) reaches target,
# unless the setup slack at the pin would fall below setup_floor, where the cell before that one stays. Returns the
# new instance and the endpoint's old net.
proc hold_cell_insert {pin offset target setup_floor prefix} {
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [expr {[hold_cell_slack $pin slack_min] + $offset}]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # at the endpoint, so that only the short net behind it is new
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location [list $x $y] \
    -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net
  set new_net [$iterm getNet]
  set inst NULL
  foreach other [$new_net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
    }
  }
  if {$inst eq "NULL" || $new_net eq $old_net} {
    utl::error FLW 957 "no delay cell was inserted at [get_full_name $pin]"
  }

  set chosen [lindex $cells 0]
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[hold_cell_slack $pin slack_max] < $setup_floor} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      break
    }
    set chosen $cell
    if {[hold_cell_slack $pin slack_min] + $offset >= $target} {
      break
    }
  }
  utl::info FLW 958 "[get_full_name $pin]: hold [format %.1f $before] ps, [$inst getName] ($chosen) gives [format %.1f [expr {[hold_cell_slack $pin slack_min] + $offset}]] ps, setup [format %.1f [hold_cell_slack $pin slack_max]] ps"
  return [list $inst $old_net]
}

proc hold_cells_at_ends {path_ends target setup_floor prefix what} {
  set pins [dict create]
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  set index 0
  dict for {name pin} $pins {
    hold_cell_insert $pin 0 $target $setup_floor ${prefix}_$index
    incr index
  }
  utl::info FLW 932 "$index $what took a delay cell"
}

# Port inputs whose hold slack is below target on this session's timing each take a delay cell. Repair_timing leaves
# such an endpoint alone when it cannot reach its margin in one step (RSZ-0064), though the tone paths keep about
# 100 ps of setup slack at SS.
proc hold_cells_at_ports {target setup_floor prefix} {
  set inputs [get_ports {tone_* res_ready apb_* scan_in*} -filter "direction == input"]
  hold_cells_at_ends [find_timing_paths -path_delay min -from $inputs -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target] $target $setup_floor $prefix "port inputs"
}

# SRAM inputs alike: the macro gate clocks each SRAM one gate later than its neighbours' leaves, so its inputs need
# the most hold delay in the block (about 50 ps in the macro views) and are the ones that repair_timing leaves short.
proc hold_cells_at_macros {target setup_floor prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
          lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  hold_cells_at_ends [find_timing_paths -path_delay min -to $pins -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target] $target $setup_floor $prefix "SRAM inputs"
}

# Scan inputs alike. A shift step between registers behind different clock gates sees the skew between their
# subtrees (45 ps at FF in a tree-step trial on clean6's placement), and repair_timing can stall on one such SI pin
# for all its passes (RSZ-0064 at -53.8 ps), leaving the rest of the block short. A shift path leaves its flop's QN
# straight for the next flop's SI, so it has most of the cycle's setup slack to give.
proc hold_cells_at_scan_inputs {target setup_floor prefix} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/SI"]
    }
  }
  hold_cells_at_ends [find_timing_paths -path_delay min -to $pins -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target] $target $setup_floor $prefix "scan inputs"
}
