# OpenRCX annotates no corner when two are defined, so each corner reads its own SPEF, the
# slow one at the maximum RC and the fast one at the minimum.
proc extract_corners {directory} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set factor $::env(RC_SLOW_FACTOR)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $directory/slow.spef
  # Each adjust_rc scales the extraction itself, not the last adjustment.
  set factor $::env(RC_FAST_FACTOR)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $directory/fast.spef
  read_spef -corner slow $directory/slow.spef
  read_spef -corner fast $directory/fast.spef

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  # Drivers without loads (clock-tree dummy loads, unused SRAM outputs, unread inputs) stay
  # unannotated; anything near the design's size means the files were not read.
  set limit [expr {0.02 * [llength [[ord::get_db_block] getInsts]]}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing > $limit} {
    puts $annotation
    error "extract: parasitics missing on [expr {[info exists missing] ? $missing : {an unknown number of}}] drivers"
  }
}
