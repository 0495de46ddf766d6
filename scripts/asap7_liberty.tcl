# The cells of the three thresholds at SS (slow) or FF (fast). The SRAM views are typical only, so
# both corners read the same macro files and the constraints derate them.
proc asap7_liberty {corner} {
  array set process {slow SS fast FF}
  if {![info exists process($corner)]} {
    return {}
  }
  set library $::env(PLATFORM_DIR)/lib/NLDM
  set liberty {}
  foreach vt {LVT RVT SLVT} {
    lappend liberty \
      $library/asap7sc7p5t_AO_${vt}_$process($corner)_nldm_211120.lib.gz \
      $library/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz \
      $library/asap7sc7p5t_OA_${vt}_$process($corner)_nldm_211120.lib.gz \
      $library/asap7sc7p5t_SIMPLE_${vt}_$process($corner)_nldm_211120.lib.gz \
      $library/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
    lappend liberty $library/$macro.lib
  }
  return $liberty
}

# reads the corner's files, and the caller's fail ends the run on a corner or file it lacks
proc read_asap7_liberty {corner} {
  set liberty [asap7_liberty $corner]
  if {![llength $liberty]} {
    fail "no corner $corner"
  }
  foreach file $liberty {
    if {![file readable $file]} {
      fail "liberty $file can't be read"
    }
    read_liberty $file
  }
}
