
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
