# ============================================================================
# iq_tile_ports.sdc : iq_tile port budgets, drive and derates
# ============================================================================

# Budgets are times after the launching edge at SS, counted from the mean
# clock arrival. The figures of the specification's tile pin budgets
# (section Tile pin budgets) are before derate, so each is scaled by 1.05
# here, where the tile's own cells carry the derate.

# Uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load
# A timing model counts the driving cell of the clock port into every arc,
# so the view sessions set tile_timing_model and read this file without it.
if {![info exists ::tile_timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# The outputs drive the channel wires up to the top's first repeater (about 60 um).
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set setup_margin 35

proc arrives {ports time} {
  upvar launch launch
  set_input_delay {*}$launch -max $time [get_ports $ports]
  set_input_delay {*}$launch -min 0 [get_ports $ports]
}

proc required {ports time} {
  upvar launch launch period period setup_margin setup_margin
  set_output_delay {*}$launch -max [expr {$period - $setup_margin - $time}] [get_ports $ports]
  set_output_delay {*}$launch -min 0 [get_ports $ports]
}

# Select loop
# Requests: flop to pin 120, spine 140.
arrives  {req_all[*]}    273
required {req_out[*]}    126

# Grants: request arrival plus 270 ps of age select.
required {grant_valid[*] grant_info[*]} 557

# Slot free bits and the load phase come from flops in the hub: 260 ps.
arrives  {slot_free[*] load_phase[*]} 273

# Broadcasts: grant plus 220 ps of spine merge, hub and return.
arrives  {bcast_valid[*] bcast_tag[*] bcast_vec[*]} 788

# Kill and hit clear: the 610 ps status budget plus 180 ps of decode at the
# east edge and the M7 run to the farthest tile.
arrives  {kill_vec[*] clear_vec[*]} 800

# Flush is registered in the top: 300 ps.
arrives  {flush_valid flush_rob[*]} 315

# Write bus: arrives by 420 ps and passes through to the outputs in 60 ps,
# so they are required by 480 ps.
arrives  {wr_valid_in[*] wr_entry_in[*] wr_uop_in[*] wr_ready_in[*] wr_vec_in[*]} 441
required {wr_valid_out[*] wr_entry_out[*] wr_uop_out[*] wr_ready_out[*] wr_vec_out[*]} 504

# Payload chain: pay_in arrives by 450 ps and passes through to pay_out in
# 60 ps, so pay_out is required by 510 ps (535 after scaling, rounded down).
arrives  {pay_in[*]}     473
required {pay_out[*]}    535

# The tile's own payload is on pay_out by 250 ps. Reason for the exception:
# one output delay cannot hold both the chain's through time and the own
# payload's earlier bound, so the paths from the tile's registers to pay_out
# take this tighter bound in place of the one above. It counts from the
# launching register's clock pin, as the budgets count from the mean
# arrival, and subtracts pay_out's output delay, so its value is the own
# budget plus that delay. It only tightens the paths it covers.
set own_payload 262
set_max_delay [expr {$own_payload + $period - $setup_margin - 535}] -ignore_clock_latency \
  -from [all_registers -clock_pins] -to [get_ports {pay_out[*]}]

# Credits
required {free_out[*]}   200

# Reset and test
# The reset leaves a synchroniser flop in the west strip on a buffered tree.
arrives  {rst}           400
arrives  {scan_en scan_in[*]} 500
required {scan_out[*]}   500

# Tile number
# The tile number is a strap tied at the top. Its paths are bounded by one
# period of the mode and hold is not checked, since the value never
# changes. The bound ignores clock latency, so the strap's delay counts from
# the clock's ideal edge and not from the reference register: after the
# tree that register's latency (about 255 ps at SS) was counted at the
# launch end while the capture end ignored its own. The outputs' delays
# scale with the period, so a bound of 1111 ps left nothing to reach them
# in shift and capture.
set_input_delay -clock clk -max 100 [get_ports {tile_id[*]}]
set_input_delay -clock clk -min 0 [get_ports {tile_id[*]}]
set_max_delay $period -ignore_clock_latency -from [get_ports {tile_id[*]}]
set_false_path -hold -from [get_ports {tile_id[*]}]
