# ============================================================================
# settings.tcl : flow settings of hawkbit_pqe by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name      hawkbit_pqe
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set macro_master     fakeregfile_128x64
set vt_order         {LVT RVT SLVT}
set lib_groups       {AO INVBUF OA SIMPLE SEQ}
set lib_corner       SS
set threads          8

# Physical-only and helper cells, all from the approved list
set tap_cell         TAPCELL_ASAP7_75t_L
set tie_high_cell    {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell     {TIELOx1_ASAP7_75t_L L}
set driver_cell      BUFx2_ASAP7_75t_L

# Cells of the approved list that the flow keeps from synthesis and repair.
# DFFHQx4 has no scan twin. The HB delay cells strung up rebuffer chains of
# 25 ps a stage on setup paths, so they are kept for hold fixing alone.
set flow_dont_use    {DFFHQx4_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps  943
set synth_load_ff    3.898

# ABC maps with LVT and RVT only. SLVT is left to timing repair, which swaps
# in only what the critical paths need, to stay under the 32% share.
set synth_vts        {LVT RVT}

# Scan flops come from the scan stage and clock gates from the RTL wrapper
# alone. Falling-edge flops, latches and flops with asynchronous pins are
# barred, so that one in the RTL stops the flop mapping.
set synth_dont_use   {DFFLQx4_* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Plain flop to scan flop of the same drive and flavour
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chains      8
set scan_apb_chain   7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is sized from the cell area unless die_height_um is set, which
# freezes the outline (set at RTL freeze). Heights step by the macro grid from 34.83 um, so the
# top row of macros stands 0.15 um below the core's north edge, on the grid
# of both the rows and the macro pins' M4 tracks.
set utilisation      0.52
set utilisation_tol  0.03
set die_height_um    129.87
set aspect_ratio     2.0
set notch_width      0.4
set notch_height     0.5
set core_margin_um   1.08
set macro_halo_um    2.0
set channel_um       14.0
set macro_grid_um    2.16
set stack_gap_um     0.96
set site_name        asap7sc7p5t
set tap_distance_um  25

# Pin edges and layers
set pin_layer_we     M4
set pin_layer_ns     M5
set clock_pin_x      0.43

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set rail_width_um    0.018
set m5_strap         {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap         {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap         {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
set m8_strap         {width 1.6   spacing 0.8   pitch 5.4  offset 4.0}
set m9_strap         {width 1.6   spacing 0.8   pitch 21.6 offset 4.0}

# SRAM straps, offsets from the macro's west edge by orientation. The M5
# band of three pairs keeps 1.26 um clear of the pin edge, and 2.6 um clear
# of the back edge so that the halo of an abutting macro does not cut it.
set sram_m5_strap    {width 0.216 spacing 0.634 pitch 1.7  count 3}
set sram_m7_strap    {width 0.544 spacing 0.192 pitch 2.0  count 1}
set sram_m5_offset   {R0 1.372 MY 2.738}
set sram_m7_offset   {R0 3.129 MY 4.495}

set m6_m7_cut_pitch  {0.34 0.08}
set m8_m9_cut_pitch  0.114
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set place_density    0.62
set global_padding   0
set detail_padding   0
set setup_margin_ps  0

# Repair splits any net with more sinks than this into a buffer tree. A
# 110-sink net on one buffer met the slew limit on estimates and reached
# 333 ps once extracted, from the resistance of its routed branches. The
# margin then sizes the new buffers, whose estimates run low on such nets.
set max_fanout       32
set place_slew_pct   40

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# One cluster holds what a small fix in metal needs: inverters, two-input
# NAND and NOR, AOI and OAI of at most two in series, XOR and XNOR, buffers
# of two strengths and two delay cells for hold, ties of both polarities and
# one scan flop. LVT, since a metal fix cannot swap thresholds later.
set spare_prefix     spare_
set spare_gates {
    inv   INVx1_ASAP7_75t_L     2
    nand  NAND2xp5_ASAP7_75t_L  2
    nor   NOR2xp67_ASAP7_75t_L  2
    aoi21 AOI21xp5_ASAP7_75t_L  1
    oai21 OAI21xp5_ASAP7_75t_L  1
    aoi22 AOI22xp5_ASAP7_75t_L  1
    oai22 OAI22xp5_ASAP7_75t_L  1
    xor   XOR2xp5_ASAP7_75t_L   1
    xnor  XNOR2xp5_ASAP7_75t_L  1
    buf   BUFx2_ASAP7_75t_L     1
    bufx4 BUFx4_ASAP7_75t_L     1
    hb1   HB1xp67_ASAP7_75t_L   1
    hb3   HB3xp67_ASAP7_75t_L   1
}
set spare_flop       SDFHx1_ASAP7_75t_L
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_low    TIELOx1_ASAP7_75t_L

# Spare cells as a share of the logic cells, and the units where the run
# records place most fixes (the evaluator's and the pool's timing paths)
set spare_share_pct  1.0
set spare_weights    {g_eval* 2.0  u_pool 2.0}
set spare_min_unit_cells 300
set spare_label_pins 8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# SLVT buffers on M5 keep the insertion delay, and with it the OCV share of
# each path, low. SLVT clock buffers are allowed by the approved list.
set clock_buffers    {BUFx12f_ASAP7_75t_SL}
set clock_root       BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set sram_tap_levels  4
set sram_lead_ps     30
set cts_corners      {SS FF}
set hold_margin_ps   10
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}

# Registers clocked one tree buffer ahead of their leaf (useful skew). These
# are the evaluator's last pipeline stage, valid[12] and tag[12][7:3], which
# drive out_valid, out_kind and out_scale. Brackets are escaped for string match.
set early_clock_registers {{g_eval*.u_eval.valid\[12\]*} {g_eval*.u_eval.tag\[12\]\[[3-7]\]*}}

# Registers clocked one tree buffer after their leaf (flow/cts.tcl): the
# pool's weight factor, whose inputs end the shared divider's 45-bit sum,
# and the score FIFO's storage, whose inputs end the region score's 40-bit
# sum. Both have the slack to give on their outputs.
set late_clock_registers {{u_pool.weight_factor\[*} {u_out.store\[*}}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global-route capacity held back per layer. M2 carries most pin access, so
# it keeps the largest share free for the detailed router.
set layer_adjustments {M2 0.45  M3 0.30  M4 0.20  M5 0.20  M6 0.15  M7 0.15}
set slew_margin_pct  15
set cap_margin_pct   15
set route_threads    12
set route_iterations 64

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repairs on the routed database, judged on its extracted parasitics. The
# tree and global-route stages leave a 10 ps hold margin, so the ECO repairs
# real misses alone and keeps delay cells out of a routed block. Nets that a
# repair changes are judged on placement estimates, which read some long nets
# low, so design repair keeps a slew and capacitance margin.
# Changed nets are routed in a session in which every other net is a fixed
# special net (eco_reroute held), since incremental detailed routing of a
# routed block stopped with DRT-1231 on untouched neighbours in every trial
# (runs/eco_trial.rst). When that route fails, or does not end within
# eco_route_limit_min minutes, every signal wire is removed and the block is
# routed again on its stored guides (eco_route_fallback full), which
# eco_reroute all does directly.
# The repairs that change footprints (design, setup) are left out, since
# they move routed cells. Setup is taken by threshold swaps of the same
# footprint (vt_swap), which keep every wire, and hold repair acts only on a
# real miss.
# Swaps take every path below 10 ps of setup slack, because the held wires
# keep the routed timing, and on release 1.0's database swaps to 0 ps left
# +0.41 ps at sign-off (runs/eco_held.rst).
# A setup miss whose capture register has at least eco_late_setup_ps on its
# outputs and eco_late_hold_ps of hold on its inputs at FF is clocked one
# tree buffer late (late_clock). A buffer adds about 18 ps at SS and 9 ps
# at FF (runs/lastbeat.rst).
set eco_repairs          {vt_swap late_clock hold}
set eco_late_setup_ps    50
set eco_late_hold_ps     15
set eco_vt_passes        4
set eco_slew_margin_pct  10
set eco_cap_margin_pct   10
set eco_setup_margin_ps  10
set eco_hold_margin_ps   0
set eco_reroute          held
set eco_route_limit_min  30
# Trials set none, so that a failed held-net route stops the stage
set eco_route_fallback   full

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# A row gap takes the implant of the cells beside it, so every flavour
# needs its own fillers.
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                      FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                      FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
