# antenna selection mask (release 1.1), as cells on the routed database of release 1.0
# Sourced by eco/eco.tcl, which provides eco_qn, eco_pin_net, eco_named, eco_gate, eco_flop and eco_rewire. Register
# names are those of the patched synthesis, so that the equivalence checks pair them.

# config: ant_sel beside RNTI_ENABLE in the shadow and active tables
# The shadow bit loads write_value[8], which the STREAM word's bit 8 of the same carrier loads too.
set shadow_qn {}
set active_qn {}
for {set carrier 0} {$carrier < 5} {incr carrier} {
  set table "u_config/shadow_table\\\[$carrier\\\].shadow_register"
  lappend shadow_qn [eco_flop "$table\\\[7\\\].stored.antenna.ant_sel\$_DFF_P_" "$table\\\[7\\\].stored.value\\\[0\\\]" \
    [eco_pin_net "$table\\\[0\\\].stored.value\\\[8\\\]" D]]
  lappend active_qn [eco_flop "u_config/active_table\\\[$carrier\\\].ant_sel\$_DFF_P_" \
    "u_config/active_table\\\[$carrier\\\].value\\\[224\\\]" [eco_gate INVx1 A [lindex $shadow_qn end]]]
}

# cur_ant_sel
set selected {}
for {set carrier 0} {$carrier < 5} {incr carrier} {
  lappend selected [eco_gate NOR2x1 A [eco_qn "u_config/current_select\\\[$carrier\\\]"] B [lindex $active_qn $carrier]]
}
set cur_ant_sel [eco_gate OR5x1 A [lindex $selected 0] B [lindex $selected 1] C [lindex $selected 2] \
  D [lindex $selected 3] E [lindex $selected 4]]

# read back in RNTI_ENABLE bit 8: a read of carrier table carrier+1, word 7, sets reg_read_data[8]
set address {{} {}}
set address_n {{} {}}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address [eco_named "reg_address\\\[$bit\\\]"]
  lappend address_n [eco_gate INVx1 A [lindex $address $bit]]
}
set word_seven [eco_gate AND5x1 A [lindex $address_n 7] B [lindex $address_n 6] C [lindex $address_n 5] \
  D [lindex $address 4] E [lindex $address 3]]
set word_seven [eco_gate AND2x2 A $word_seven B [lindex $address 2]]
set readable {}
for {set carrier 0} {$carrier < 5} {incr carrier} {
  set table [expr {$carrier + 1}]
  set bits {}
  foreach bit {8 9 10 11} {
    lappend bits [expr {($table >> ($bit - 8)) & 1 ? [lindex $address $bit] : [lindex $address_n $bit]}]
  }
  set shadow [eco_gate INVx1 A [lindex $shadow_qn $carrier]]
  lappend readable [eco_gate AND5x1 A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] \
    E $shadow]
}
set readable [eco_gate OR5x1 A [lindex $readable 0] B [lindex $readable 1] C [lindex $readable 2] \
  D [lindex $readable 3] E [lindex $readable 4]]
set request [eco_gate AND3x1 A [eco_named reg_request] B [eco_gate INVx1 A [eco_named reg_write]] \
  C [eco_gate INVx1 A [eco_named reset]]]
set read_back [eco_gate AND3x1 A $request B $word_seven C $readable]
eco_rewire "u_config/reg_read_data\\\[8\\\]" D \
  [eco_gate OR2x2 A [eco_pin_net "u_config/reg_read_data\\\[8\\\]" D] B $read_back]

# gather: job_ant_sel loads with the other job fields
# job_rnti_enable[0] loads through AO21(own value, hold, AND2(cur_rnti_enable[0], load)); the same gates serve.
set model [eco_register "u_gather/job_rnti_enable\\\[0\\\]"]
set or_gate [[driver_of [[$model findITerm D] getNet]] getInst]
set and_gate [[driver_of [[$or_gate findITerm B] getNet]] getInst]
if {![string match AO21* [[$or_gate getMaster] getName]] || ![string match AND2* [[$and_gate getMaster] getName]] ||
    [[[$or_gate findITerm A1] getNet] getName] ne "job_rnti_enable\\\[0\\\]"} {
  utl::error FLW 974 "job_rnti_enable\[0\] no longer loads through AO21 and AND2"
}
proc root_of {net} {
  while {[driver_of $net] ne "NULL" && [string match BUF* [[[[driver_of $net] getInst] getMaster] getName]]} {
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
  return $net
}
set load ""
foreach pin {A B} {
  set net [[$and_gate findITerm $pin] getNet]
  if {[[root_of $net] getName] ne "cur_rnti_enable\\\[0\\\]"} {
    set load $net
  }
}
if {$load eq ""} {
  utl::error FLW 975 "no load enable beside cur_rnti_enable\[0\]"
}
set hold [eco_touch [[$or_gate findITerm A2] getNet]]
eco_touch $load
set job_value [odb::dbNet_create $block eco_net_job_ant_sel]
set job_qn [eco_flop "u_gather/job_ant_sel\$_DFFE_PP_" "u_gather/job_rnti_enable\\\[0\\\]" \
  [eco_gate AO21x1 A1 $job_value A2 $hold B [eco_gate AND2x2 A $cur_ant_sel B $load]]]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_cell_$::eco_count]
incr ::eco_count
[$inverter findITerm A] connect $job_qn
[$inverter findITerm Y] connect $job_value
lappend ::eco_cells $inverter

# decoder: ant_sel is bit 123 of each job context, ahead of final_job
set accumulate_qn [eco_flop "u_decoder/accumulate_context_q\\\[123\\\]\$_DFF_P_" \
  "u_decoder/accumulate_context_q\\\[122\\\]" $job_value]
set viterbi_qn [eco_flop "u_decoder/viterbi_context_q\\\[123\\\]\$_DFF_P_" \
  "u_decoder/viterbi_context_q\\\[122\\\]" [eco_gate INVx1 A $accumulate_qn]]
set traceback_qn [eco_flop "u_decoder/traceback_context_q\\\[123\\\]\$_DFF_P_" \
  "u_decoder/traceback_context_q\\\[122\\\]" [eco_gate INVx1 A $viterbi_qn]]

# crc_check: masked compares
# With QN inputs, XOR of parity and remainder is the true difference, and a further XOR with an RNTI's QN is 1 where
# that bit matches. Bit 0 must differ for the port-1 mask.
proc context_qn {bit} {
  return [eco_qn "u_decoder/traceback_context_q\\\[$bit\\\]"]
}
set mask_enable [eco_gate AND3x1 A [eco_gate INVx1 A $traceback_qn] B [context_qn 98] C [context_qn 97]]
set difference {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend difference [eco_gate XOR2x1 A [eco_qn "u_decoder/u_crc_check/parity_q\\\[$bit\\\]"] \
    B [eco_qn "u_decoder/u_crc_check/remainder_q\\\[$bit\\\]"]]
}
set masked_match {}
for {set rnti 0} {$rnti < 4} {incr rnti} {
  set same {}
  for {set bit 1} {$bit < 16} {incr bit} {
    lappend same [eco_gate XOR2x1 A [lindex $difference $bit] B [context_qn [expr {29 + 16 * $rnti + $bit}]]]
  }
  set flipped [eco_gate XNOR2x1 A [lindex $difference 0] B [context_qn [expr {29 + 16 * $rnti}]]]
  set enabled [eco_gate INVx1 A [context_qn [expr {93 + $rnti}]]]
  set groups [list [eco_gate AND3x1 A $flipped B $enabled C $mask_enable]]
  foreach first {0 5 10} {
    lappend groups [eco_gate AND5x1 A [lindex $same $first] B [lindex $same [expr {$first + 1}]] \
      C [lindex $same [expr {$first + 2}]] D [lindex $same [expr {$first + 3}]] E [lindex $same [expr {$first + 4}]]]
  }
  lappend masked_match [eco_gate AND4x1 A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] \
    D [lindex $groups 3]]
}
set any_masked [eco_gate OR4x1 A [lindex $masked_match 0] B [lindex $masked_match 1] C [lindex $masked_match 2] \
  D [lindex $masked_match 3]]

# hit, rnti_index, masked and both
# With compare_q set, hit's old D is the OR of the unmasked matches, so the masked ones only add to it.
set hit_next [eco_pin_net "u_decoder/u_crc_check/hit" D]
set compare [eco_gate INVx1 A [eco_qn "u_decoder/u_crc_check/compare_q"]]
set masked_only [eco_gate AND3x1 A $compare B [eco_gate INVx1 A $hit_next] C $any_masked]
set masked_both [eco_gate AND3x1 A $compare B $hit_next C $any_masked]
eco_rewire "u_decoder/u_crc_check/hit" D [eco_gate OR3x1 A $hit_next B $masked_only C $masked_both]

set first_masked [eco_gate INVx1 A [lindex $masked_match 0]]
set index_high [eco_gate NOR2x1 A [lindex $masked_match 0] B [lindex $masked_match 1]]
set index_low [eco_gate AND2x2 A $first_masked \
  B [eco_gate OR2x2 A [lindex $masked_match 1] B [eco_gate INVx1 A [lindex $masked_match 2]]]]
set keep [eco_gate INVx1 A $masked_only]
foreach bit {0 1} index [list $index_low $index_high] {
  set old [eco_pin_net "u_decoder/u_crc_check/rnti_index\\\[$bit\\\]" D]
  eco_rewire "u_decoder/u_crc_check/rnti_index\\\[$bit\\\]" D \
    [eco_gate AO22x1 A1 $masked_only A2 $index B1 $keep B2 $old]
}

set masked_qn [odb::dbNet_create $block eco_net_masked_qn]
set both_qn [odb::dbNet_create $block eco_net_both_qn]
set masked_hold [eco_gate NOR2x1 A $compare B $masked_qn]
set both_hold [eco_gate NOR2x1 A $compare B $both_qn]
foreach name {masked both} next [list $masked_only $masked_both] hold [list $masked_hold $both_hold] \
    qn [list $masked_qn $both_qn] {
  set output [eco_flop "u_decoder/u_crc_check/$name\$_DFFE_PP_" "u_decoder/u_crc_check/hit" \
    [eco_gate OR2x2 A $next B $hold]]
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $qn
  }
  odb::dbNet_destroy $output
}

# push_record[56] and [57], clear in the done record (trace_state_q == TRACE_DONE, 2'b10)
set done [eco_gate AND2x2 A [eco_gate INVx1 A [eco_qn "u_decoder/trace_state_q\\\[1\\\]"]] \
  B [eco_qn "u_decoder/trace_state_q\\\[0\\\]"]]
set push(56) [eco_gate NOR2x1 A $done B $masked_qn]
set push(57) [eco_gate NOR2x1 A $done B $both_qn]

# result FIFO slots
# The slots and the port register keep bits 56 to 59 since release 1.0, with each slot bit tied low in the decoder,
# so bits 56 and 57 only take the new push_record bits in place of their ties.
for {set slot 0} {$slot < 4} {incr slot} {
  foreach bit {56 57} {
    eco_rewire "u_decoder/u_result_out/g_slot\\\[$slot\\\].slot_q\\\[$bit\\\]" D $push($bit)
  }
}
