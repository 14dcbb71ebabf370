
# release 1.4: the SRAM read takes 5.9 ns of the 6.060 ns period at the slow corner, so the
# banks' clock leads their read registers by more. at 0.9 ns the read registers of u_bank3
# kept 0.042 ns, where every bank's inputs keep 0.82 ns or more. a tap behind the target is
# not taken, so that banks 2 and 3 reach it from an earlier tap with a pad buffer
set sram_clock_advance 1.0
set sram_tap_late_limit 0.0
# where no tap near the banks is early enough, the least late one is taken
set sram_tap_least_late 1
# the hit and trigger receivers are clocked at the registers' mean arrival, from which their
# port budgets count, so that their inputs need no hold delay
set late_receivers {u_ingress?.u_pin.* u_ingress?_u_pin_* u_trig.u_pin.* u_trig_u_pin_*}
set late_receiver_lead 0.1
set late_receiver_cell sg13g2_buf_2
set late_receiver_most 6
# with the larger advance the banks reach for taps higher in the tree, whose nets span the
# strip: a tap's distance is priced at 0.5 ns a mm, against 0.2 before, so that the feeder
# stays near its banks. at 1 ns a mm the west bank found no tap early enough in one build
set sram_tap_distance_cost 0.001
# the scan-out ports take a partition's chain end, which leaves the partition late in the
# cycle, and their 1-drive output buffers took 0.55 ns into the board's load
set port_drive_ports {scan_out*}
set port_drive_cell sg13g2_buf_4
# the outputs' repairs keep margins for another reference register than the top's own:
# flat across the hierarchy it may sit in a partition, whose clock path parts from the
# top's registers near the root. hold keeps 0.13 ns in hand: with 0.06 ns hit2_ready
# missed hold by 0.045 ns flat, with 0.10 ns roi_data[25] by 0.015 ns. setup keeps 0.3 ns:
# hit2_ready read -0.090 ns flat against +0.120 ns at the top alone
set eco_output_hold_margin 0.13
set eco_output_setup_margin 0.3
# each scan chain ends at its end nearer its scan-out pin: the last flop drives the port in
# the functional mode too, and a chain of the top that ended at the far end of the strip
# left scan_out[18] 0.123 ns short flat
set scan_end_near_port 1
