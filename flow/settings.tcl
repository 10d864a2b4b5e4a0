set design tmu
set platform $::env(FLOW_HOME)/platforms/asap7
set threads $::env(THREADS)

# libraries
set logic_vts {LVT SLVT}
set sequential_vt LVT
set macro_master fakeram_256x128
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# floorplan
# the outline is frozen at the size that the frozen netlist gave at 46% and 1.8:1
set die_size {325.566 181.71}
set core_margin 1.08
set channel 12.0
set pair_gap 2.0
set clock_gap_min 14.0
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pairs west to east, the west macro of each mirrored so that both pin edges face the channel
set macro_pairs {
  {prq {*.u_prq.g_way*0*} {*.u_prq.g_way*1*}}
  {umq {*.u_umq.g_way*0*} {*.u_umq.g_way*1*}}
  {ring0 {u_ring_bank0.g_sram*0*} {u_ring_bank1.g_sram*0*}}
  {ring1 {u_ring_bank0.g_sram*1*} {u_ring_bank1.g_sram*1*}}
  {ring2 {u_ring_bank0.g_sram*2*} {u_ring_bank1.g_sram*2*}}
  {ring3 {u_ring_bank0.g_sram*3*} {u_ring_bank1.g_sram*3*}}
}
set clock_gap_after umq

# pins
set pin_layers {M5 M7}
set north_inset 2.0
set south_pitch 0.384
set north_interfaces {
  {hdr_ {data 256} valid ready}
  {cmd_ {data 128} valid ready}
  {pld_ {data 512} last valid ready}
  {crd_ {count 9} valid}
  {cpl_ {data 256} valid ready}
  {dlv_ {data 512} last valid ready}
}
set south_ports {clk rst_n scan_en}

# power grid
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
set m6_strap {0.288 5.4 0.513}
set m8_strap {1.6 10.8}
set m8_sram_strap {1.6 5.4}
set m9_strap {1.6 10.8 3.0}
set stack_rows 5
set m8_m9_resistance {8.4e-3 8.9e-3}
set bump_pitch 50.0
set bump_size 16.0
set sram_power 0.005
set slow_supply 0.63

# scan
set scan_chains 16
set scan_enable scan_en
set scan_flop SDFH%s_ASAP7_75t_L
set synchroniser_first_stage u_reset_sync.first_stage*

# spare cells
# one group is a scan flop and the gates that a small change needs, its inputs on the group's own tie cell; groups
# stand on a lattice of 36 x 24 um over the north area and every 24 um down each channel of the macro band
set spare_rows {
  {SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NAND3x1_ASAP7_75t_L INVx1_ASAP7_75t_L
   INVx2_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
  {AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
   NOR3x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
}
set spare_pitch {36.0 24.0}
set spare_channel_min 6.0
set spare_search 8.0
set spare_reach 30.0

# placement
set place_density 0.60
set port_band_density 0.5
set wns_target -53.3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set sram_clock_pin clk
set sram_branch_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set sram_offset_fast {85 130}
set spare_delay_step 15

# timing repair
set setup_margin 10
set hold_margin 5
set hold_buffer_share 20
set shift_hold_margin 5
set scan_in_hold_margin 70
set port_buffer BUFx2_ASAP7_75t_L
set input_port_buffer HB4xp67_ASAP7_75t_L
set hold_cells HB*xp67_ASAP7*

# global and detailed routing
set routing_adjustment 0.25
set max_overflow 0

# metal-only change
# the changed nets route on M2 and M3 alone
set eco_metal_layers M2-M3

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
