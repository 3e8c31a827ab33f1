# DESIGN
set design ldpc_cluster
set constraints constraints/ldpc_cluster.sdc

# LIBRARIES
# The same flavours as ASAP7_USE_VT in config.mk, first one first.
set vt_flavours {R L}
set corners {slow}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The tile's views come from its own flow, unless make names others.
set tile_lef build/ldpc_tile/views/ldpc_tile.lef
set tile_lib build/ldpc_tile/views/ldpc_tile_slow.lib
if {[info exists ::env(CLUSTER_TILE_LEF)]} { set tile_lef $::env(CLUSTER_TILE_LEF) }
if {[info exists ::env(CLUSTER_TILE_LIB)]} { set tile_lib $::env(CLUSTER_TILE_LIB) }
set macro_lefs [list $tile_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef]
set macro_libs [list $tile_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]

# FLOORPLAN
set max_tile_gap 10.0            ;# um between the tiles of a row
set macro_halo 1.0               ;# um of rows cut around each macro
set bank_channel_rows 15         ;# rows above and below the banks
set bank_channel_units {*u_collector* *u_output_stage*}   ;# placed between the banks
set bank_utilization 0.5         ;# of the channel between the banks
set hold_buffers_per_input 5     ;# room at each SRAM input
set tap_distance 25              ;# um between taps in a row, as the platform places them

# POWER GRID
set tile_grid_halo 0.3           ;# um around the tiles without core straps
set bump_pitch 50.0              ;# um, VDD and VSS in a checkerboard
set bump_pad 16.0                ;# um square
set mesh_pitch 10.0              ;# um between straps of one rail on M7 to M9

# PLACEMENT
set place_density 0.60
# Sites kept free on each side of a cell in placement and in every
# legalization. Without it, the detailed router's first pass of run 009 left
# most of its markers on M2 and M3 among the dense cells by the banks.
set cell_padding 1
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set scan_enable_port scan_en
set scan_chains 19               ;# at the top pins, 16 of them through the tiles
set congestion_iterations 10     ;# of the report's global route

# CLOCK TREE AND REPAIR
# From the clock tree on, every stage loads both corners, with the tile's view
# of each corner. The bank has only a typical view, which serves both.
set repair_corners {slow fast}
set tile_fast_lib [string map {_slow.lib _fast.lib} $tile_lib]
if {[info exists ::env(CLUSTER_TILE_FAST_LIB)]} { set tile_fast_lib $::env(CLUSTER_TILE_FAST_LIB) }
set bank_lib [lindex $macro_libs 1]
set corner_macro_libs [dict create slow [list $tile_lib $bank_lib] fast [list $tile_fast_lib $bank_lib]]
set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L     ;# delay steps that line up tiles, gate groups and banks
set delay_tolerance 10           ;# ps left after the delay steps, about half a step at SS
set delay_step 17.5              ;# ps of one delay buffer at SS, in a chain
set bank_clock_margin 20         ;# ps by which a bank is clocked ahead of the top's registers
set regroup_size 8               ;# late clock gates behind one new clock buffer
set regroup_delay 25             ;# ps of that buffer at SS, counted when a late gate moves up
set leaf_allowance 20            ;# ps by which a leaf net's registers may lead the top's mean
set tile_clock_pin dec_clk
set bank_clock_pin clk
set setup_margin 10              ;# ps
set hold_margin 10               ;# ps

# FINISH
# The filler needs cells of each flavour, since a gap takes the implant of its
# neighbours.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
