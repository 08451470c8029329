# Spare plan of the spare check's bad input: one cluster and no dense units
set bank_master fakeram7_256x256
set spare_prefix spare_
set spare_kinds {
    inv INVx1_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
}
set spare_ties {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
set spare_grid {1 1}
set spare_dense_units {}
set spare_rich_kinds {}
set spare_reach 16.0
set spare_channel_reach 100.0
set spare_stub_limit 30.0
# Six spares among five other cells need a limit far above the block's
set spare_share_limit 60.0
