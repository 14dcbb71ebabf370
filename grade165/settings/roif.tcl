
# release 1.4: the SRAM read takes 5.9 ns of the 6.060 ns period at the slow corner, so the
# banks' clock leads their read registers by more
set sram_clock_advance 0.9
# the hit and trigger receivers are clocked at the registers' mean arrival, from which their
# port budgets count, so that their inputs need no hold delay
set late_receivers {u_ingress?.u_pin.* u_ingress?_u_pin_* u_trig.u_pin.* u_trig_u_pin_*}
set late_receiver_lead 0.1
set late_receiver_cell sg13g2_buf_2
set late_receiver_most 6
# with the larger advance the banks reach for taps higher in the tree, whose nets span the
# strip: a tap's distance is priced at 1 ns a mm, so that the feeder stays near its banks
set sram_tap_distance_cost 0.001
# the scan-out ports take a partition's chain end, which leaves the partition late in the
# cycle, and their 1-drive output buffers took 0.55 ns into the board's load
set port_drive_ports {scan_out*}
set port_drive_cell sg13g2_buf_4
# the outputs' hold repair keeps 0.06 ns in hand for the other reference register of a
# session of two corners: with 0.15 ns the outputs read 0.243 ns of hold at the fast corner,
# and the delay cells behind the scan-out ports took that much more setup at the slow one
set eco_output_hold_margin 0.06
