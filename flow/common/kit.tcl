# ASAP7 views shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set cell_gds [lmap tag $vt_tags { file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds }]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.27
set site_width 0.054

# Memories inside the pass
# The kit gives them one typical view only.
set memory_names {fakeram7_128x64 fakeregfile_64x64}
set memory_lefs [lmap name $memory_names { file join $platform_dir lef $name.lef }]
set memory_libs [lmap name $memory_names { file join $platform_dir lib NLDM $name.lib }]

# Standard-cell Liberty of one corner: SS (0.63 V, 100 C), TT or FF
proc cell_liberty {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files [file join $::platform_dir lib NLDM asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  return $files
}

# Scan twins
# Each plain flop and the scan flop that takes its place
set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Filler
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Spare cells (see the specification, "Spare cells")
# A generic set is one cell of each type below; the kit has no two-input mux, so AO22 with the set's inverter
# stands in for one. A window of a level's core that holds at least spare_min_logic of the level's own cells
# keeps a set; the spare stage counts after global placement, when some windows still hold fewer cells than
# at the end, so it places a set wherever spare_seed_logic stand. A TIELO holds the inputs of each set, and of
# each spare_tie_share cells of a rounding group.
set spare_generic {
  INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
  TIELOx1_ASAP7_75t_L
}
set spare_min_logic 40
set spare_seed_logic 20
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_share 8
