set design $::env(TOP)
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# kit views, read from the platform at run time
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# slow corner: LVT is the base library, RVT and SLVT are there for repair
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# masters the flow places itself
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set scan_master SDFHx1_ASAP7_75t_L
set buffer_master BUFx4f_ASAP7_75t_L
set trunk_master BUFx12f_ASAP7_75t_L

# hold repair margin, on top of the constraints' 8 ps hold uncertainty: extraction took up to 10 ps from the
# estimates at the SRAMs' write data, and hold inside a block reads 4 to 6 ps worse in flat timing at a top
set hold_margin 15

# cells kept out of repair
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# layers: M1 holds the cells' pins and rails, so signal routes start on M2
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
