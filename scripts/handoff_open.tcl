set platform $::env(PLATFORM_DIR)

# Runs a command that reads a view and stops on the first warning it gives,
# since a reader that warns has dropped part of the view. For an SDC, that is
# a name that matches nothing. Warnings that the session expects are named in
# allowed.
proc read_strictly {allowed args} {
  utl::teeStringBegin
  {*}$args
  set log [utl::teeStringEnd]
  foreach {warning id} [regexp -all -inline {\[WARNING ([A-Z]+-[0-9]+)\][^\n]*} $log] {
    if {$id ni $allowed} {
      utl::error FLW 70 "[file tail [lindex $args end]]: $warning"
    }
  }
  return $log
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $::platform/lef/$macro.lef
  }
}

# LIBRARIES OF ONE CORNER
# Views are written and read back with one corner loaded. With both corners
# in one session, write_timing_model gives the fast view the slow corner's
# clock-to-output.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set process [dict get {slow SS fast FF} $::env(HANDOFF_CORNER)]

  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140

  foreach vt {L R SL} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind version
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${process}_nldm_$version
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
