source $::env(PROJECT_DIR)/flow/open.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]

# SPARE WIRING
# Instance, pin and the net that the pin moves to. Nets that do not exist
# yet are made. Each input comes from a net of release 2.0 that already
# carries the wanted signal in one polarity, taken where that net is routed
# below M5, so that the held layers keep every wire of it. The ID bits 1:0
# take the load condition on their data input for the same reason, since
# their reset term's net runs on M5.
set edits {
  spare_09_nand0 A  _026008_
  spare_09_nand0 B  _009234_
  spare_09_nor0  A  event_lost_not_fifo_start
  spare_09_nor0  B  _031811_
  spare_09_nor1  A  _010355_
  spare_09_nor1  B  _031816_
  spare_09_inv0  A  u_wake.tag_term
  spare_09_nand1 A  tag_term_n
  spare_09_nand1 B  _031811_
  spare_09_nand0 Y  event_lost_not_fifo_start
  spare_09_nor0  Y  event_lost_fifo
  spare_09_nor1  Y  event_lost_pending
  spare_09_inv0  Y  tag_term_n
  spare_09_nand1 Y  tag_term_waiting

  spare_10_nor0  A  event_lost_fifo
  spare_10_nor0  B  event_lost_pending
  spare_10_nor1  A  net4514
  spare_10_nor1  B  _046791_
  spare_10_ao21  A1 id_load
  spare_10_ao21  A2 spare_10_hi
  spare_10_ao21  B  _031834_
  spare_10_oai21 A1 _031829_
  spare_10_oai21 A2 id_load
  spare_10_oai21 B  spare_10_hi
  spare_10_inv1  A  id_bit1_load_n
  spare_10_nor0  Y  event_lost_reset_n
  spare_10_nor1  Y  event_lost_read
  spare_10_ao21  Y  id_bit0_load
  spare_10_oai21 Y  id_bit1_load_n
  spare_10_inv1  Y  id_bit1_load

  spare_11_nor0  A  _047041_
  spare_11_nor0  B  _008835_
  spare_11_nor1  A  event_lost_qn
  spare_11_nor1  B  event_lost_clear
  spare_11_inv0  A  net7085
  spare_11_aoi21 A1 event_lost_hold_n
  spare_11_aoi21 A2 event_lost_reset_n
  spare_11_aoi21 B  event_lost_core_reset
  spare_11_dff   D  event_lost_next
  spare_11_inv1  A  event_lost_qn
  spare_11_oai21 A1 _031751_
  spare_11_oai21 A2 _031760_
  spare_11_oai21 B  spare_11_hi
  spare_11_ao21  A1 id_load
  spare_11_ao21  A2 spare_11_hi
  spare_11_ao21  B  _012313_
  spare_11_nor0  Y  event_lost_clear
  spare_11_nor1  Y  event_lost_keep
  spare_11_inv0  Y  event_lost_core_reset
  spare_11_aoi21 Y  event_lost_next
  spare_11_dff   QN event_lost_qn
  spare_11_inv1  Y  event_lost_q
  spare_11_oai21 Y  id_load
  spare_11_ao21  Y  id_bit2_next

  spare_12_nand0 A  _059289_
  spare_12_nand0 B  _010357_
  spare_12_nor0  A  _000500_
  spare_12_nor0  B  event_lost_zero_kept_n
  spare_12_nor1  A  event_lost_zero
  spare_12_nor1  B  event_lost_keep
  spare_12_ao21  A1 event_lost_read
  spare_12_ao21  A2 event_lost_q
  spare_12_ao21  B  _014586_
  spare_12_nand0 Y  event_lost_zero_kept_n
  spare_12_nor0  Y  event_lost_zero
  spare_12_nor1  Y  event_lost_hold_n
  spare_12_ao21  Y  rsp_rdata3_next

  u_wake.enable_tag$_DFF_P_           D tag_term_waiting
  _075692_                            B id_bit0_load
  _075686_                            B id_bit1_load
  u_csr.axil_rdata[2]$_SDFFE_PN0P_    D id_bit2_next
  u_csr_core.rsp_rdata[3]$_DFFE_PP_   D rsp_rdata3_next
}

set changed {}
foreach {name pin net_name} $edits {
  # odb keeps the netlist's escapes in bus bit names
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "$name has no pin $pin"
  }
  if {[regexp {^spare_} $name] && ![string match spare_* [$inst getName]]} {
    utl::error ECO 3 "$name is no spare"
  }
  set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # The spares and their tie nets are dont_touch, which odb enforces on
  # every connection. The marks are lifted for the edit and put back.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend changed $net_name
}

set changed [lsort -unique $changed]
set file [open $::env(METAL_CHANGED) w]
puts $file [join $changed \n]
close $file
puts "ECO: [expr {[llength $edits] / 3}] pins moved, [llength $changed] nets changed"

write_db $::env(METAL_EDITED)
