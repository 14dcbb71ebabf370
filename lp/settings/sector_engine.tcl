
# release 1.3: gate copies are grouped to need few, since each is clocked in every cycle;
# the halves that the grouping starts from hold at most this many registers
set gate_copy_chunk 48
# release 1.2's outline (1,002.72 x 1,323.00 um), which release 1.3 keeps
set outline_core_height 1307.88
# with most registers behind gates the tree has fewer sinks, and with its smaller buffers
# the registers' mean arrival rose from 1.53 to 1.83 ns, which the top's tree had to
# follow; the larger buffers alone keep it at 1.42 ns
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
# copies within 70 um: 669 in place of 720 in a trial, with the registers' clock pins at
# 128 ps at the typical corner against the sign-off's 150 ps. within 80 um (626 copies) the
# registers' mean arrival fell to 1.38 ns, and the top's pads before the partitions' clock
# pins came out as 1-drive buffers, with a trunk leaf jogging on Metal3 beside them
set gate_copy_span 70.0
# the configuration pins feed their registers and the compare that opens those registers'
# gate; their nets keep the one buffer that the sign-off asks of every port
set port_nets_kept {cfg_*}
# tied chains: a 1-drive buffer of a tie's chain with four loads or more gets the drive of four
set tied_drive_loads 4
# the scan-out buffers drive the top's wires to its scan-out ports, where the top read
# 1.047 ns of slew behind 1-drive buffers
set port_drive_ports {scan_out*}
set port_drive_cell sg13g2_buf_4
